Release 3.1: egress repair and macro check derate
=================================================

Release 3.0 had two faults that change the laid-out block, so both were mended in one run from RTL
to GDS.

The egress lost a cycle after back-pressure. When the output register took the next set from the
skid register, the set behind it was written into the empty record buffer, since the skid register
was still valid in that cycle. The macro is read one edge after the write, so at the following edge
neither the skid register nor the read data held a set and the output register stood empty. From
then on every set passed through the macro one cycle behind, and a single idle input edge did not
bring the egress back. With one edge of ``rec_ready`` low under a stream of one primitive per edge, a
two-column pair about 320 edges later left 11 and 12 cycles after acceptance. The fix is a bypass
register that stands in for the macro's read data: a set that finds the buffer empty and the read
side with room is written there, and the read side takes it at the next edge (specification,
Egress). The locked bench adds the egress rate rule to every run and the egress stall sequence to
``+test=two_column``. Release 3.0's RTL fails the three random runs and two_column, and the repaired
RTL passes all 12 runs.

The constraints derated the macros' delays by 10% but not their setup and hold checks, so paths into
a macro were timed against the typical view's flat 50 ps. ``set_timing_derate -cell_check 1.10``,
early and late, on the macros makes both checks 55 ps in OpenSTA, in the flow and in sign-off.

Run
---

``make signoff CORES=8`` on a clean clone of commit 80c458e, into an empty build folder, built release
3.1 from RTL to GDS and its hand-off set, and ran the sign-off command, the project's own checks, the
hand-off check and the failure test of the input hold check. Every flow stage ran on 8 threads, with
the mutant check and CI (``CI_CORES=6``) beside it. From the clone to the end of the detailed route took
60 minutes (the route 2,642 s in 25.1 GB), and the rest 36 minutes.

::

    SIGNOFF PASS hbin: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    own checks: 6 passed, 0 failed
    PASS hand-off check: 0 of the checks failed
    the input hold check fails at a floor of 100 ps as it should

The lock comparison does not apply in a clone outside the project's tree. In the project's tree, at
commit e37fff3 with run 21's figures in ``runs/signoff.csv`` and its build folder as ``build``,
``signoff run signoff/hbin.toml --release -j 12`` ended after 724 s with::

    SIGNOFF PASS hbin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the lock comparison (3 of 3) and the record check (17 of 17) among its passes. The database
``build/hbin/6_2_eco.odb`` has sha256
``e9c595810e25cddfc78f4ab3c1bd0da7fe23adfa055e21cac3acbf6eefbb942e``. CI, ``.ci/run`` on a clean clone
of commit 23cbab2 with an empty home folder and ``CI_CORES=6``, beside this run, passed 24 steps and
failed none in 2,139 s.

============================= ============================== ==================================
Stage                         Setup, hold (ps)               Note
============================= ============================== ==================================
clock tree, after repair      0, +10.0                       878 hold buffers (hold -43.4 before),
                                                             110 s
shift hold repair             -, +10.0                       43 hold buffers, 66 s
global route, repaired        0, +10.1                       -30.1 ps before repair, 17 hold
                                                             buffers, 0 overflow, 203 s
detailed route                -                              0 violations, 2,642 s, 25.1 GB
first repair stage            -, +3.6                        no slew, capacitance or hold miss;
                                                             88 registers took the input hold
                                                             margin
flavour swap                  +4.9, +3.6                     no cell swapped (above the +2 ps aim)
============================= ============================== ==================================

Before and after
----------------

===================================== ============================== ==============================
Figure                                Release 3.0 (run 20)           Release 3.1 (run 21)
===================================== ============================== ==============================
WNS at SS, functional                 +2.8 ps                        +4.9 ps
WNS at SS, shift                      +1,067.0 ps                    +928.2 ps
Worst hold at FF, both modes          +4.5 ps (into a macro's        +3.6 ps (fine bank to coarse
                                      write data, 50 ps check)       store, scan link)
Input port hold at FF (own check)     +7.42 ps                       +13.52 ps (``prim_data[120]``)
Cells synthesized, placed             58,482, 60,467                 60,245, 61,827
Cell area (sign-off)                  9,504.8 um2                    9,687.9 um2
Routed utilization (floorplan check)  52.4%                          53.0% (target 53%)
SLVT share (own check)                12.5%                          12.1%
Hold buffers (own check)              926                            938
Clock insertion, skew (own check)     274.3 ps, 39.9 ps              277.4 ps, 52.1 ps
Port register skew (own check)        15.6 ps                        18.5 ps
Scan flops, chains                    12,779, 798 or 799 flops       12,920, 807 or 808 flops
Workload power at TT                  95.7 mW                        96.0 mW
Static IR drop, VDD and VSS           1.55%, 1.49%                   1.54%, 1.49%
===================================== ============================== ==============================

The block has 141 scan flops more than release 3.0, and synthesis gave 1,763 more cells. The
difference was not traced to its parts. Power, IR drop
and the paths through the macros rest on the macros' typical-only views and are estimates.

Worst paths
-----------

Setup at SS, functional mode (sign-off)::

    level_select.prop_slot[24]$_DFFE_PN_/QN to prop.mid_req_bound[64]$_DFF_P_/D    +4.9 ps

Hold at FF, both modes (sign-off)::

    g_fine[1].bank.merge_bound[33]$_SDFF_PN1_/QN to prop.coarse_store.lane_bound[2]$_DFF_P_/SI    +3.6 ps

The path into the record buffer's write data that held release 3.0's worst hold, now timed against
a 55 ps check, is not the worst path of this run. Its own slack was not read.

Not run
-------

The hand-off set was not compared file by file with release 3.0's, whose build no longer exists.
The LEF gives the same outline and 428 pins, the floorplan check finds the pins in the order of the
pin files, and the hand-off check passes. Gate-level runs beyond the sign-off command's own, and any
chip-level use of the hand-off set, were not made.
