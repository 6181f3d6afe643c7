Release 3.0 at 888 ps
=====================

``make signoff CORES=8`` on a clean clone of commit 04c4400, into an empty build folder, built
release 3.0 from RTL to GDS and its hand-off set, and ran the sign-off command, the project's own
checks, the hand-off check and the failure test of the input hold check. Every flow stage ran on 8
threads. The working build's first run (run 19) and CI ran beside it, so its stage times are longer
than on an idle machine.

The run was stopped once. A ``pkill`` aimed at run 19's ``make`` also ended this run's ``make``
while its detailed route was running. The route finished, wrote ``5_2_route.odb`` and its time line
(0 markers, 2,788 s, 24.5 GB), and ``make`` then ended with status 143. ``make signoff CORES=8`` was
started again in the same clone and build folder. It found every stage up to the detailed route up
to date by content and went on from ``final``, with status 0 after 2,489 s. The first part took
3,134 s from synthesis to the end of the route.

Verdicts
--------

::

    SIGNOFF PASS hbin: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    own checks: 6 passed, 0 failed
    PASS hand-off check: 0 of the checks failed
    the input hold check fails at a floor of 100 ps as it should

The lock comparison does not apply in a clone outside the project's tree. In the project's tree, at
commit 9e4c4c8 with run 20's figures in ``runs/signoff.csv`` and its build folder as ``build``,
``signoff run signoff/hbin.toml --release -j 12`` ended after 810 s with::

    SIGNOFF PASS hbin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the lock comparison (3 of 3) and the record check (17 of 17) among its passes. CI, ``.ci/run``
on a clean clone of commit 04c4400 with an empty home folder and ``CI_CORES=6``, beside this run's
route, passed 21 steps and failed none in 1,979 s. The database
``build/hbin/6_2_eco.odb`` has sha256
``ec1a28a0a79f99a3f2ed5a5d26e4948318ff61d4817bea17d76e7e2a96674167``.

The flow
--------

============================= ============================== ==================================
Stage                         Setup, hold (ps)               Note
============================= ============================== ==================================
clock tree, after repair      -0.2, +9.8                     903 hold buffers, 158 s
shift hold repair             -, +10.0                       2 hold buffers, 67 s
global route, repaired        0, +10.3                       21 hold buffers, 0 overflow, 279 s
detailed route                -                              0 markers, 2,788 s, 24.5 GB
first repair stage            -, +4.5                        no slew, capacitance or hold miss,
                                                             no new route; 145 registers took
                                                             the input hold margin
flavour swap                  +2.8, +4.5                     36 cells to a faster flavour in one
                                                             pass
============================= ============================== ==================================

Before and after
----------------

Release 2.1's column is its routed database of run 17 timed at 888 ps (run 18) where the figure
depends on the period, and run 17's own figure at 941 ps where it does not or where it was not
measured again. Release 3.0's column is this run's sign-off command and own checks.

===================================== ============================== ==============================
Figure                                Release 2.1 (runs 17, 18)      Release 3.0 (run 20)
===================================== ============================== ==============================
WNS at SS, functional                 -50.7 ps at 888 ps             +2.8 ps
TNS at SS, functional                 -6,320.9 ps at 888 ps          0
WNS at SS, shift                      +1,028.1 ps                    +1,067.0 ps
Failing endpoints                     489 at 888 ps                  0
Worst hold at FF, both modes          +4.5 ps                        +4.5 ps
Input port hold at FF (own check)     +9.38 ps                       +7.42 ps (``rec_ready`` to
                                                                     ``egress.ready_q``)
Cells synthesized, placed             61,230, 62,542                 58,482, 60,467
Cell area (sign-off)                  9,683.8 um2                    9,504.8 um2
Routed utilization (sign-off)         52.9%                          52.4%
SLVT share (own check)                11.8%                          12.5%
Hold buffers (own check)              920                            926
Clock insertion, skew (own check)     273.3 ps, 56.9 ps              274.3 ps, 39.9 ps
Port register skew (own check)        20.0 ps                        15.6 ps
Leakage, workload power at TT         2.95 mW, 92.8 mW at 941 ps     2.95 mW, 95.7 mW at 888 ps
Static IR drop, VDD and VSS           1.47%, 1.42% at 941 ps         1.55%, 1.49% at 888 ps
Detailed route time and memory        35.4 min, 24.9 GB (run 13,     46.5 min, 24.5 GB (beside
                                      release 2.0)                   run 19 and CI)
===================================== ============================== ==============================

Power, IR drop and the paths through the macros rest on the macros' typical-only views and are
estimates.

Worst paths
-----------

Setup at SS, functional mode, from the hand-off report ``hbin_func_ss.rpt``::

    Startpoint: level_select.prop_slot[9]$_DFFE_PN_
    Endpoint: prop.mid_req_bound[91]$_DFF_P_
       259.9 ^ level_select.prop_slot[9]$_DFFE_PN_/CLK (SDFHx1_ASAP7_75t_R)
       378.0 ^ level_select.prop_slot[9]$_DFFE_PN_/QN (SDFHx1_ASAP7_75t_R)
       473.6 v place6369/Y (BUFx10_ASAP7_75t_SL)
       566.3 v place6368/Y (BUFx6f_ASAP7_75t_SL)
       ...   14 cells of the mid-bank take through the coalescer
      1049.9   data arrival time
      1052.7   data required time
         2.8   slack (MET)

The worst path is of the level select to propagation class of run 18: the stage-1 register's copy
for the propagation unit into the coalescer's take and the mid request register. Its register
drives an inverter and two placement buffers (188 ps) before the logic starts.

Hold at FF, functional mode, from ``hbin_func_ff.rpt``::

    Startpoint: g_lane[1].lane.return_ty[3]$_DFF_P_
    Endpoint: egress.g_buffer[0].memory.fine.memory
         4.5   slack (MET)

Footprint
---------

Release 3.0 keeps release 2.1's outline, signal pins and supply pins. The hand-off sets of both
releases were compared (release 2.1's from run 17, release 3.0's from this run): the pin order files
``hbin_pins_west.csv`` and ``hbin_pins_east.csv`` are equal line for line after their first line,
which names the database, and the LEF views are equal outside their first line and their
obstructions (``SIZE 217.89 BY 145.26``, 428 pins with their layers and shapes, the M9 supply pins
among them). The obstructions differ, since the cells and wires inside changed. The routed
utilization is 52.4% against the target of 53% (floorplan check: cells 9,671.6 um2 with taps,
macros 6,086.1 um2, core 213.570 x 140.940 um).

Not run
-------

Gate-level runs beyond the sign-off command's own, and any chip-level use of the hand-off set. A dash
in the flow table marks a figure that the stage does not report. A setup of 0 is the stage's report
with no failing endpoint.
