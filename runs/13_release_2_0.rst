Release 2.0 closure, clean run
==============================

``make signoff`` ran as one command on a clean clone of commit 0135735, into an empty build folder,
and took 77 minutes (4,620 s) on 8 flow threads and 12 sign-off jobs. It carries the 13-entry
coalescers, the outline derived for them and the global-route repair of run ``12_coalescer_depth``
with its second pass. Every check of the sign-off command passed except the locked die-area goal,
which holds release 1.1's outline. The project's own checks passed, every clock tree aim among
them, and so did the hand-off check.

::

   FAIL  goals        4 of 6 items passed, 0 s
           fail die_area_um2/min: 31651 (at least 33000)
           fail pending/die_area_um2: nothing fails under the pending row hbin:goals:die_area_um2: remove the row
   SIGNOFF FAIL hbin (not signed off): 26 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS insertion_ps      273.2  limit 300
   PASS skew_ps            56.9  limit 60
   PASS port_skew_ps       20.5  limit 30
   PASS hold_buffers      876.0  limit 1000
   own checks: 5 passed, 0 failed
   PASS hand-off check: 0 of the checks failed

The pending row named the goal ``die_area_um2``, while the sign-off command names the failing item
``die_area_um2/min``, so the row covered nothing and the verdict was FAIL. With the row's key
corrected (commit 7ef698f, which changes only the pending list), the sign-off command was run again
on the same database in the same clone, and its verdict was SIGNOFF OPEN with the die-area goal as
the only miss:

::

   OPEN  goals        4 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN hbin (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in a clone outside the project's own
folder, and CI runs it.

Database sha256 ``7aaf5a60146a320a848658d6b95dd79c80191b1222aa6e17b4f644a3d547c56f``.

Figures
-------

=================================== ========================= =========================
Figure                              Release 1.1 (run 11)      Release 2.0 (run 13)
=================================== ========================= =========================
cells, synthesized (sign-off)       63,765                    61,224
cells, placed after routing         65,968                    62,438
cell area, routed (sign-off)        10,160.0 um2              9,672.4 um2
die                                 223.560 x 149.040 um,     217.890 x 145.260 um,
                                    33,319.4 um2              31,650.7 um2
core                                219.240 x 144.720 um,     213.570 x 140.940 um,
                                    31,728.4 um2              30,100.6 um2
utilization, routed                 51.7%                     52.9%
power on the workload, TT           94.3 mW                   92.8 mW
leakage, TT                         2.95 mW                   2.95 mW
setup slack, SS, func               +5.6 ps                   +2.3 ps
setup slack, SS, shift              +829.7 ps                 +1,028.3 ps
hold slack, FF, func                +5.0 ps                   +1.1 ps
hold slack, FF, shift               +5.0 ps                   +1.1 ps
hold buffers                        1,048 (927 + 92 + 29)     876 (841 + 9 + 26)
last register, SS (own check)       282.2 ps                  273.2 ps
skew, SS (own check)                53.4 ps                   56.9 ps
mean clock arrival, SS (sign-off)   238.4 ps                  233.0 ps
clock skew (sign-off)               50.6 ps                   53.1 ps
port register skew, func, SS        22.3 ps                   14.4 ps
clock pin slew, TT                  38.1 ps                   42.4 ps
static IR drop                      VDD 1.39%, VSS 1.41%      VDD 1.47%, VSS 1.42%
worst signal slew, SS               286.6 ps, ``net7620``,    276.2 ps, ``net6726``,
                                    57 loads                  50 loads
detailed route                      38.0 min, 26.1 GB,        35.4 min, 24.9 GB,
                                    0 markers                 0 markers
ECO stages                          nothing routed again,     nothing routed again,
                                    21 cells swapped          no cell swapped
SLVT share                          10.4%                     11.8%
DRC                                 0                         0
mutants                             29/30, 17/20              28/30, 18/20
coverage, lines and branches        99.6%, 99.5%              99.6%, 99.5%
=================================== ========================= =========================

The sign-off figures of both runs come from the sign-off command's report, and the worst signal
slew from the flow's report of the last ECO stage (run 11's from the same reading made afterwards).
The routed utilization of 52.9% is 0.1 points from the 53% that the outline was derived for.

Worst paths
-----------

Setup at SS in functional mode ends in a coalescer entry's bound. The path starts at an entry mask
flop of mid bank 0's coalescer and runs through its live and free logic, the choice of the spare
entry and the write select into ``entry_bound[352]``, 16 cells in all. Its capture flop is clocked
52 ps before its launch flop, which limits it together with the 136 ps clock-to-output of the
loaded scan flop.

::

   Startpoint: prop.mid[0].coalescer.entry_mask[11]$_SDFFE_PP0P_
   Endpoint: prop.mid[0].coalescer.entry_bound[352]$_SDFFCE_PN1P_
     0.2692 ^ prop.mid[0].coalescer.entry_mask[11]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
     0.4052 v prop.mid[0].coalescer.entry_mask[11]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
     1.1084 ^ prop.mid[0].coalescer.entry_bound[352]$_SDFFCE_PN1P_/D (SDFHx1_ASAP7_75t_R)
     1.1582 ^ prop.mid[0].coalescer.entry_bound[352]$_SDFFCE_PN1P_/CLK (capture, 0.941 later)
     0.0023   slack (MET)

Release 1.1's worst path, from ``level_select.prop_slot[1]`` through a 16-bit compare chain and the
match OR tree to ``prop.mid_req_bound[121]``, 20 cells with its capture flop clocked 46 ps before
its launch flop, no longer limits. That endpoint now has +33.9 ps, on a path from
``level_select.prop_slot[46]``. With 13 entries the take match and the OR tree behind it are
narrower. The clock arrivals of that path's flops in run 13 were not read.

Hold at FF is the same path in both modes, the primitive bus into its port register. The input
delay counts from the mean clock arrival, and the port register ``ingress.data[5]`` is clocked 25 ps
after it. The hold repair before routing put two buffers on the path with its 10 ps margin, of which
1.1 ps is left on the extracted wires.

::

   Startpoint: prim_data[5] (input port clocked by clk)
   Endpoint: ingress.data[5]$_DFF_P_
     0.1453 v input external delay (from the mean clock arrival)
     0.1577 v hold7216/Y (BUFx2_ASAP7_75t_R)
     0.1690 v input6414/Y (BUFx2_ASAP7_75t_L)
     0.1843 v hold7217/Y (BUFx2_ASAP7_75t_R)
     0.1851 v ingress.data[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     0.1706 ^ ingress.data[5]$_DFF_P_/CLK, library hold time 0.0054, uncertainty 0.0080
     0.0011   slack (MET)

In release 1.1 the worst hold path, +5.0 ps in both modes, ran from ``egress.hold_far[30]`` to the
write data of record buffer macro 3, limited by the macro's 50 ps hold time.

Slew after the fanout limit
---------------------------

With the second repair pass at global route, the fanout limit of 64 leaves no slew miss. The worst
signal slew at SS on the extracted wires is 276.2 ps on ``net6726``, a repair buffer's net of 50
loads, against 286.6 ps on ``net7620`` (57 loads) in release 1.1 and 320.8 ps on a net of 115 loads
in run ``10_leaf_split``. The first ECO stage found no slew, capacitance or hold miss and routed
nothing again.

What is left
------------

Setup (+2.3 ps) and hold (+1.1 ps) meet with thin margins. A chip that times the block flat may see
a few ps less hold at the primitive bus, whose driver is the chip's. Both margins are smaller than
release 1.1's, and the hold repair margin of 10 ps before routing was not changed.

Release check
-------------

``signoff run signoff/hbin.toml --release`` on the same database, in the same clone and with the
corrected pending list, ended in ``SIGNOFF FAIL`` on the die-area goal alone, since a release allows
nothing open:

::

   FAIL  goals        4 of 5 items passed, 0 s
           fail die_area_um2/min: 31651 (at least 33000) [open: the outline is derived again ...]
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL hbin (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The tag ``v2.0`` was therefore not set.

Repeat on the final pending list
--------------------------------

``make signoff`` ran again as one command on a clean clone of commit 7ef698f, whose flow inputs are
those of 0135735, into an empty build folder (run 14, 80 minutes, 4,795 s). It wrote a database with
the same sha256, ``7aaf5a60146a...``, ended in ``SIGNOFF OPEN`` (26 passed, the goals open on the
die-area item alone), with the own checks (5 passed) and the hand-off check passing, and exited 0.

Release check on the locked goal of the new outline
---------------------------------------------------

Commit 90303f3 copies the locked limits, whose die-area goal is now 31,500 to 31,800 um2, and removes
the pending list, under which nothing failed any more. ``signoff run signoff/hbin.toml --release``
ran from that commit on run 14's database (sha256 ``7aaf5a60146a...c56f``, the database of run 13)
in run 14's clone, with 12 cores, in 793 s:

::

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... synth_cells=61224 die_area_um2=31651 core_area_um2=30101 cell_area_um2=9672.4 ...
   SIGNOFF PASS hbin: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check compared the figures with ``signoff.csv`` of run 13. The lock check does not apply
in a clone outside the project's tree, and ``signoff lock`` in the project's own tree gave ``LOCK
PASS`` (17 locked files, no pending row). Commit 90303f3 carries the annotated tag ``v2.0``.
