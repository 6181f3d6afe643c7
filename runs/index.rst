Runs
====

Each row is one run of the flow, named by its record. Runs 01 and 02 were made from a clean build
folder; run 03 was rebuilt from a clean folder with the RTL of run 02, and run 04 starts from the
placed database of run 03, which its flow leaves unchanged. Run 05 is the placement that CI made on
a clean clone after RTL freeze, and run 06 the clock tree trials on one placed database of the
223.560 x 149.040 um die, whose row gives trial h with its slack before repair and its area after
it. Runs 07 and 08 are ``make signoff`` on clean clones into empty build folders. Run 09 is ``make
signoff`` in the build folder of run 07, with the flow of run 07 and the hand-off set. Its stages up
to the routed and extracted database were found up to date by their content and kept, and the ECO
stages, the hand-off set, the sign-off run and the own checks ran again. Runs 10 and 11 are ``make
signoff`` on clean clones into empty build folders. Run 10 was stopped in its ECO stage by the
kernel for lack of memory, and its DRC column is the router's count after detailed routing. Runs 12
and 13 are ``make signoff`` on clean clones into empty build folders, with 13-entry coalescers on
the 217.890 x 145.260 um die. Run 12 was stopped in its first ECO stage, and its slack columns are
that stage's own reading of the extracted wires. Run 13's verdict is the release check on its
database, from commit 90303f3 with the locked goal of the new outline. Run 15 is release 2.1's
ECO stages as trials on copies of run 14's routed database, and its DRC column is the router's own
count after the functional stage, of which the unchanged database gives 68. Run 16 is release
2.1's ECO stages at commit 92d3b9b on a build of release 2.0, judged by the ECO configuration's
sign-off run; its DRC column is that run's count of routing faults. Run 17 is release 2.1's ECO
stages at commit b5051f1, with each route attempt checked afterwards, on a build of release 2.0 and
again in ``make signoff`` on a clean clone; its verdict is the release check of the ECO
configuration on that database. Run 18 is release 2.1's routed database of run 17 timed at 888 ps
by STA alone, with the two placement trials of release 3.0's first flow on one floorplan; its hold
column is run 17's. Run 19 is release 3.0's first flow in the working build, and runs 20 and 21
are ``make signoff`` at 888 ps on clean clones into empty build folders.

Before the clock tree, setup slack is at SS with 5% derates, 28 ps of uncertainty and ideal clocks.
For the runs that reach sign-off, setup slack (SS) and hold slack (FF) are the sign-off command's,
on extracted wires with propagated clocks. Area is the design area that OpenROAD reports less the
6,086 um2 of macros, so taps are included and fill is not. For runs 07, 09, 11, 13, 19, 20 and 21 it is the
sign-off command's cell area. DRC is the sign-off command's count.

=========================== =========== ========= ========== ====== ========== ===== ==========
Run                         Stage       WNS (ps)  TNS (ps)   Hold   Overflow   DRC   Area (um2)
=========================== =========== ========= ========== ====== ========== ===== ==========
``01_first_placement``      placement   -52.7     -2,646     -      -          -     10,149
``02_issue_from_flops``     placement   +0.1      0          -      -          -     10,089
``03_first_full_pass``      sign-off,   +0.5      0          +3.8   0          0     10,718
                            failed
``04_flow_repairs``         sign-off,   +2.7      0          +4.3   0          0     10,725
                            passed
``05_frozen_outline``       placement   0.0       0          -      -          -     10,083
``06_clock_tree``           clock tree  -33.9     -1,560     -      -          -     10,310
                            trials
``07_closure``              sign-off,   +4.7      0          +4.3   0          0     10,163
                            failed
``08_clock_slew_eco``       ECO stage,  -         -          -      0          -     -
                            failed
``09_release``              sign-off,   +4.7      0          +4.3   0          0     10,163
                            open
``10_leaf_split``           ECO stage,  -         -          -      0          0     -
                            stopped
``11_slvt_gates``           sign-off,   +5.6      0          +5.0   0          0     10,160
                            passed
``12_coalescer_depth``      ECO stage,  -0.9      -1.9       +5.0   0          0     -
                            stopped
``13_release_2_0``          release,    +2.3      0          +1.1   0          0     9,672
                            passed
``15_eco_direction``        ECO stages, -         -          -      -          127   -
                            stopped
``16_release_2_1``          sign-off,   +2.3      0          +4.5   0          1     9,684
                            failed
``17_release_2_1_check``    release,    +2.3      0          +4.5   0          0     9,684
                            passed
``18_release_2_1_at_888``   STA of      -50.7     -6,321     +4.5   -          -     9,684
                            run 17
``19_first_888``            sign-off,   +5.2      0          +5.9   0          0     9,538
                            passed,
                            own check
                            failed
``20_release_3_0``          release,    +2.8      0          +4.5   0          0     9,505
                            passed
``21_release_3_1``          release,    +4.9      0          +3.6   0          0     9,688
                            passed
=========================== =========== ========= ========== ====== ========== ===== ==========

The sign-off figures of run ``21_release_3_1`` are in ``signoff.csv``, written by ``signoff run
--record``. ``hbin_placed.png`` is the placed layout of run ``02_issue_from_flops`` and
``hbin_routed.png`` the routed layout of run ``21_release_3_1`` (cells, flops, macros, the M9
supply straps and the pins; fill left out). ``hbin_eco_routed.png`` is release 2.1's routed layout
of run ``17_release_2_1_check``, drawn the same way with the cells of both ECO stages in green.
