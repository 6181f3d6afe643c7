SLVT clock gates and split leaf nets, clean run
===============================================

``make signoff`` ran as one command on a clean clone of commit 3c029cf, into an empty build folder,
and took 82 minutes (4,918 s) on 8 flow threads and 12 sign-off jobs. It carries the split leaf
nets of run ``10_leaf_split`` and SLVT clock gates of size 3. The sign-off command passed every
check, and the project's clock tree check missed its aim for hold buffers alone.

::

   PASS  clocks       10 of 10 items passed, 542 s
   SIGNOFF PASS hbin: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS insertion_ps      282.2  limit 300
   PASS skew_ps            53.4  limit 60
   PASS port_skew_ps       21.8  limit 30
   MISS hold_buffers     1048.0  limit 1000
   own checks: 4 passed, 1 failed
   PASS hand-off check: 0 of the checks failed

``make signoff`` exits with status 2 because of the own check that failed. The lock check is not
applicable in a clone outside the project's own folder, and CI runs it.

Clock gates
-----------

A gated branch is the deepest path of the tree: the port's driving cell, three buffers to the
gate, the gate, and three levels below it. The tree builder balances the ungated registers to it.
Synthesis maps the 19 gates to ``ICGx1_ASAP7_75t_R``, which took about 30 ps of that path. The tree
stage now gives them the SLVT master of size 3 before the tree is built. Trials on the placed
database of this flow, four threads, figures of ``scripts/clock_tree.tcl`` at SS before repair:

=========================== ============== ========== ============ ==============
Gate                        Last register  Skew       Port skew    Hold buffers,
                            (ps)           (ps)       (ps)         tree stage
=========================== ============== ========== ============ ==============
ICGx1 RVT (run 10)          333.4          63.9       23.6         909
ICGx1 SLVT                  312.7          59.0       23.6         994
ICGx2 SLVT                  299.0          51.3       23.6         932
ICGx3 SLVT                  296.0          48.6       23.6         927
ICGx4 SLVT                  295.2          47.3       23.6         926
=========================== ============== ========== ============ ==============

Size 3 takes most of the gain. Before the run, the sign-off command's ``equiv``, ``rtl``,
``structure`` and ``gatesim`` checks passed on a copy of the release database with its 19 gates
changed to ``ICGx3_ASAP7_75t_SL``, and the project's scan shift and four-state checks passed on the
tree stage's netlist with the new gate model in ``tb/cells``.

Figures
-------

=================================== ======================= =======================
Figure                              Run 07                  Run 11
=================================== ======================= =======================
sign-off verdict                    FAIL (clock pin slew)   PASS
setup slack, SS                     +4.7 ps, shift +844.2   +5.6 ps, shift +829.7
hold slack, FF                      +4.3 ps                 +5.0 ps
clock pin slew, TT                  67.4 ps                 38.1 ps
mean clock arrival, SS (sign-off)   260.9 ps                238.4 ps
clock skew (sign-off)               60.7 ps                 50.6 ps
port register skew (sign-off)       32.1 ps                 22.3 ps
last register, SS (own check)       316.0 ps                282.2 ps
skew, SS (own check)                65.9 ps                 53.4 ps
port register skew (own check)      21.5 ps                 21.8 ps
hold buffers                        1,078                   1,048
                                    (909 + 136 + 33)        (927 + 92 + 29)
detailed route                      42.4 min, 26.4 GB,      38.0 min, 26.1 GB,
                                    0 markers               0 markers
ECO stages                          nothing routed again,   nothing routed again,
                                    11 cells swapped        21 cells swapped
cells placed                        66,005                  65,968
utilization                         51.7%                   51.7%
SLVT share                          10.4%                   10.4%
power, TT                           94.3 mW                 94.3 mW
static IR drop                      VDD 1.39%, VSS 1.41%    VDD 1.39%, VSS 1.41%
DRC                                 0                       0
mutants                             29/30, 17/20            29/30, 17/20
=================================== ======================= =======================

The first ECO stage found no slew, capacitance or hold miss on the extracted wires, so the routed
database was not routed again. The flavour swap took setup from -5.4 to +5.6 ps.

The same three mutants as before survive the sign-off command's mutant check (26, 99 and 100) with
106 in the control draw. Mutants 26 and 106 are now caught by the reset rule check and 99 by the
clock gate check, both in CI. Mutant 100 stays argued.

What is left
------------

Hold buffers stay over the aim. Counted by the pin that each buffer's chain ends on, in the
routed database:

=============================================================== ========
Chain ends on                                                   Buffers
=============================================================== ========
logic between registers on different leaf nets                  648
scan inputs, on links between leaf nets                         180
the primitive bus register (input delay from the mean arrival)  130
macro write data inputs                                         87
other register inputs                                           3
=============================================================== ========

The 10 ps margin of repair before routing was kept, since the block ends with 5.0 ps of hold at FF
and a chip that times it flat may see a few ps less.

After the run, the restitch of the chains was tried with each step to a leaf net whose mean clock
arrival is more than 5 ps later than the current one's charged 1 um or 3 um of distance per ps, so
that links between leaf nets run from later to earlier clocks where a near leaf allows. On the
placed database of this run, four threads, the tree stage's hold repair then inserted 956 and 938
buffers, against 927 with the chains ordered by distance alone, so the change was dropped.

The net of 115 loads that sent run 10's ECO stage into a new route (``net7617``) reads 267.3 ps at
SS on this run's extracted wires, and the worst signal net 286.6 ps (``net7620``, 58 loads), both
against 320 ps, on the project's own reading of the stage's SPEF with the slow corner alone.
High-fanout nets are still sized on estimates that miss their routed resistance, so a change
upstream can bring one back to the limit and send the ECO stage into a new route.

Release check
-------------

``signoff run signoff/hbin.toml --release`` on the same database, in the same clone, ended in
``SIGNOFF PASS`` after 12 minutes (738 s), with 28 checks passed, the record check against this
run's ``signoff.csv`` among them.
