Coalescers of 13 entries on the new outline, stopped in the ECO stage
====================================================================

``make signoff`` ran on a clean clone of commit 646b03a, into an empty build folder, with the
13-entry coalescers, the outline derived for them (core 213.570 x 140.940 um, die 217.890 x
145.260 um) and the fanout limit of 64 in the global-route repair. Detailed routing finished clean,
and the first ECO stage found 455 slew misses on the extracted wires and began to route the block
again. The run was stopped there, after 73 minutes, because the misses came from the flow and a
fixed run could start at once.

Synthesis and placement
-----------------------

================================= ======================= =======================
Figure                            Release 1.1 (run 11)    Run 12
================================= ======================= =======================
cells, synthesis                  63,787                  61,246
flops, synthesis                  13,340                  12,822
standard cells, synthesis         8,780.0 um2             8,421.1 um2
one coalescer alone               10,221 cells            8,327 cells
                                  (1,315.2 um2)           (1,071.3 um2)
core                              219.240 x 144.720 um    213.570 x 140.940 um
utilization after placement       51.0%                   52.1%
setup after placement             WNS 0                   WNS 0
================================= ======================= =======================

The narrower strips and the lower channel placed without trouble, and global routing ended with no
overflow (19.1% of the resources used against 19.8%).

Slew after the fanout split
---------------------------

The fanout limit split 35 nets with 70 buffers in the global-route repair, and left each new buffer
at the smallest size. Seven of them, BUFx2 cells driving exactly 64 loads, stayed over the slew
limit on the stage's own estimates, which the stage reported and did not stop on:

::

   max slew
   Pin                                    Limit    Slew   Slack
   _104951_/B                            320.00  414.39  -94.39 (VIOLATED)

   NET net7842 violating 65 loads 64 driver fanout7843/Y BUFx2_ASAP7_75t_L

On the extracted wires of the detailed route the same seven nets gave 455 pins over the limit, the
worst 415.1 ps, against 286.6 ps on ``net7620`` (57 loads) in release 1.1. The estimates were not at
fault here: the stage's estimate of ``net7842`` was 414.4 ps.

Repair now runs twice in the global-route stage, and the stage fails on any slew miss left on its
estimates. On the tree stage's database of this run, the first pass leaves 1,317 pins over the
limit, and the second pass resizes 21 cells and adds 46 buffers in 23 nets, leaving none. Setup
then closes to WNS 0 and TNS 0 with hold at +10.1 ps, and the worst slew on the estimates is
258.1 ps on a scan enable pin. The check fails on this run's global-route database (566 pins over
the limit) and passes on the repaired one.

Clock tree and routing
----------------------

The tree stage inserted 841 hold buffers (927 in run 11), shift mode 9 and global routing 26.
Detailed routing took 40.4 minutes in 24.4 GB and left 0 markers. On the extracted wires before the
ECO stages, the project's clock tree check passed every aim:

::

   PASS insertion_ps      272.6  limit 300
   PASS skew_ps            56.3  limit 60
   PASS port_skew_ps       20.0  limit 30
   PASS hold_buffers      876.0  limit 1000

Setup at SS was -0.9 ps and hold at FF +5.0 ps on those wires, ahead of the flavour swap of the
second ECO stage. None of these figures is from the sign-off command, which did not run.
