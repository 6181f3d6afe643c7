Release 2.1 ECO routed with untouched nets held, and its sign-off
=================================================================

This record covers the runs that decided release 2.1's ECO stages: trials of the new route on a
build of release 2.0 (commits f976945 to 92d3b9b), a ``make signoff`` from a clean clone, and the
sign-off run of the ECO configuration. Release 2.0's database was rebuilt from the committed files
twice, in the working build and in the clean clone, and both times its sha256 was
``7aaf5a60146a...c56f``, that of run 14. Every run used 8 flow threads, one detailed route at a
time.

Derivation of the ECO's size
----------------------------

The goals ``cells_added`` and ``nets_rerouted`` of ``signoff/hbin_eco.toml`` are twice what the
change derives, from the logic difference of ``scripts/eco_difference.py`` (run record
``15_eco_direction``) and the hold analysis of release 2.0's database, before any stage ran:

============================================================ ======= =======
Part of the change                                            cells   nets
============================================================ ======= =======
Logic difference: 10 flops and 48 gates, with 58 new nets      58      58
Tie nets that lose a sink (4 output buffers, 4 macro pins)     -       8
Scan links that feed a new flop                                -       10
Scan enable and clock leaf nets that gain a pin, at most       -       20
Hold buffers: 41 endpoints under the stage's 9 ps aim          41      82
(each buffer adds one net and splits one)
Total                                                          99      178
Goal, twice the total                                          198     356
============================================================ ======= =======

Route trials
------------

Run record ``15_eco_direction`` found that the router repairs around every marker of the block,
including 68 that it reports on the unchanged release 2.0 database and that sign-off does not
find, and that this moved wires far from the change and took over an hour. The route of an ECO
stage (``flow/eco_route.tcl``) now holds every routed signal net outside the stage's list: for the
router's run each becomes special, with its shapes as special wires, which the router reads as
fixed; afterwards the special wires go, and each held net's wiring is compared with what it was.
The stage fails on any difference; ``make eco-route-fails`` shows that comparison failing on a held
net whose wiring was cut by one shape (on release 2.0's database, it named ``_000000_``). The trials on the working build met these faults, in order:

- The router stops on held nets' guides (DRT-0218). The guides are set aside and put back.
- The router's writer removes the wiring of every net, special or not, and writes back only what
  it routed. The held wiring is detached for the run.
- Access points stored by the earlier route make the writer stop (DRT-0300). They are removed
  before each run, and the router finds them again.
- The first attempt of the functional stage left 2 shorts on M2, each between a wire of the stage
  and a held wire. Releasing the held net with its wiring removed made the router stop on the
  guides that release 2.0 left for it (DRT-0218): a new global route, full or incremental, does
  not rewrite guides of nets whose pins did not change. Guides made from the boxes of the net's own
  wiring drove the router past 48 GB (killed twice by the kernel's OOM killer). A released net now
  keeps its wiring and guides as its first route. A second ``detailed_route`` in the same session
  still stopped on DRT-0218, while a new session on the same database routed clean, so each
  attempt and the stage's end now run in sessions of their own (``flow/eco_route_attempt.tcl``).
- With that, the ``make signoff`` of the clean clone (below) routed both stages clean, but
  sign-off's LVS found 4 shorts: two held wires into the inside shapes of new flops and two to the
  pins of new flops. The router checks neither held wires nor a cell's own shapes against each
  other, since both are fixed to it. Nets with a shape on M1 or M2, or a via from M1, within 0.1 um
  of a new cell are now routed with their wiring as their first route instead of being held
  (commit 92d3b9b).

Functional stage (commit 92d3b9b)
---------------------------------

- 58 cells and 10 registers added, 8 sinks moved from their tie nets. Repair of slew and
  capacitance on the new logic added 2 buffers and resized 1 new cell: 60 new cells, legalized at
  most 0.7 um from the centre of their pins with every start cell locked.
- Clock: each new flop joins the leaf net of its nearest register on the ungated tree, 1.6 to 8.1 um
  away. No clock cell is added. The five leaves that take them clock 21 to 25 registers
  (clknet_leaf_178_clk_regs takes five new flops).
- Scan: each new flop stands in its chain in front of that register, with the register's scan
  enable. Chain 15 takes eight of the ten and has 809 flops, the others 801 or 802. The own scan
  checks of release 2.1 therefore allow a spread of 11 flops (one, and the ten new flops).
- Route: 164 nets (the stage's 97, and 67 beside new cells with their wiring as first route) with
  63,857 nets held, 0 markers after the first attempt (459 s). Fill: 349 start fill cells gave way,
  90 new fill cells fill the gaps. The stage took 767 s.
- After extraction, the flow's report: setup +2.3 ps, hold +4.5 ps (the flow's read order, see run
  record ``15_eco_direction``).

Input hold stage (commit 92d3b9b)
---------------------------------

- 44 endpoints read under the stage's 9 ps aim in either mode on the functional stage's database,
  with the SPEF read before the constraints as sign-off does (41 on release 2.0's database, the
  figure of the derivation above); the worst was 1.20 ps, from prim_data[5]. Each took one
  BUFx2_ASAP7_75t_R beside its register.
- Route: 198 nets (the stage's 88, and 110 beside new buffers with their wiring as first route),
  0 markers after the first attempt (268 s). Fill: 173 gave way, 85 new. The stage took 817 s.
- Its own timing sessions after extraction: setup +2.3 ps (func) and +1,028.1 ps (shift) at SS,
  hold +4.5 ps at FF in both modes, and worst hold from an input port +9.38 ps in both modes
  (scan_in[6] to g_mid[1].bank.memory_data[3]/SI).

make signoff from a clean clone
-------------------------------

``make signoff CORES=8`` started on a clean clone of commit f976945 into an empty build folder. The
clone was moved on to bb3de95 before make reached the ECO stages, and to 8ee78c5 before it reached
the ECO configuration's sign-off run. The files that changed in between (``flow/eco_*.tcl``,
``mk/eco.mk``, ``signoff/hbin_eco.toml``) are read only by the ECO stages and that run; make had
read ``mk/eco.mk`` at its start, as of f976945. Release 2.0's part:

- synthesis to GDS and the hand-off set, with the database's sha256 as run 14's;
- ``signoff run signoff/hbin.toml --record``: ``SIGNOFF PASS hbin: 27 passed; not applicable: lock,
  frozen, antenna, rebuilt, levels, faults, record``;
- the project's own checks: 5 passed, 0 failed; the hand-off check: passed;
- the input hold check on release 2.0's database: fails at 1.12 ps in both modes, as it must.

``signoff run signoff/hbin.toml --release`` on that build, beside it: ``SIGNOFF PASS hbin: 28
passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults`` (1,290 s on 6 jobs).

The ECO stages of bb3de95 then ran: the functional stage in 933 s (2 markers after the first
attempt, none after the second) and the input hold stage in 726 s (41 buffers; 3 markers, then
none). A sign-off run of the ECO configuration on that database found the 4 LVS shorts above, and
make was stopped during its own run of that configuration, 8,210 s after its start. ``make
signoff`` has not run from a clean clone at commit 92d3b9b or later.

Sign-off of release 2.1 (commit 92d3b9b, on the working build)
--------------------------------------------------------------

``signoff run signoff/hbin_eco.toml -j 10 --record`` on the database of the two stages above, 1,112 s:

::

   FAIL  routing      5 of 8 items passed, 1102 s
         fail rules/Lef58EolKeepOut/M5: 3 ... _050253_ and egress.g_buffer[3].memory.read_data[30] at 192.096 25.291 um, ...
         fail rules/Lef58SpacingEndOfLine/M5: 1 ... at 192.108 25.291 um
         fail rules/Metal_Spacing/M5: 1 ... at 192.108 25.291 um
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF FAIL hbin_eco (not signed off): 28 passed; failed: routing; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed, the lock (in the project's tree), the frozen check, equivalence with the
patched RTL synthesized, the RTL check, LVS, DRC, timing and the goals among them. The one fault is
a single place on M5 where ``egress.g_buffer[3].memory.read_data[30]``, the macro output that the
change now reads, passes a held wire of ``_050253_`` too close at its end. The router did not report
it: as with the LVS shorts above, it does not check end-of-line rules of its own wires against the
held (fixed) wires. This is not yet mended, so release 2.1 is not signed off.

Frozen check figures: cells added 104 (goal at most 198), removed 0, resized 0, moved 0 (goal 0),
nets rerouted 214 (goal at most 356). Fill cells are not counted by the check.

Worst paths, from the sign-off run's timing reports:

::

   func SS setup  +2.3 ps     prop.mid[0].coalescer.entry_mask[11] -> prop.mid[0].coalescer.entry_bound[352]
   shift SS setup +1,028.1 ps scan_en (input) -> egress.rec_data[17]
   func FF hold   +4.5 ps     g_lane[3].lane.return_ty[4] -> egress.g_buffer[2].memory.fine.memory (macro input)
   shift FF hold  +4.5 ps     g_lane[3].lane.return_ty[4] -> egress.g_buffer[2].memory.fine.memory (macro input)

The project's own checks on the ECO database (``make check-eco``): floorplan, scan shift (16 chains
of 801 to 809 flops, 12,832 flops), SLVT share 11.8%, the four-state reset check and the clock tree
check (insertion 273.3 ps, skew 56.9 ps, port register skew 20.0 ps, 920 hold buffers) pass, and
the input hold check passes at 9.38 ps in both modes (scan_in[6] to
g_mid[1].bank.memory_data[3]/SI; 596 endpoints in func and 13,446 in shift). The hand-off set of
release 2.1 was made from the ECO database and its hand-off check passed (``make
handoff-check-eco``, 501 s).

Release 2.0 against release 2.1
-------------------------------

Release 2.0's figures are from ``make signoff`` on the clean clone above, release 2.1's from the
sign-off run on the working build (which failed on the one routing fault). Power and IR drop rest
on the macros' typical-only views and are estimates.

============================================== ================== ==================
Figure                                          Release 2.0        Release 2.1 (ECO)
============================================== ================== ==================
Cells, placed after routing                     62,438             62,542
Registers                                       12,822             12,832
Cell area, routed                               9,672.4 um2        9,683.8 um2
Utilization                                     52.9%              52.9%
Setup, SS, functional and shift                 +2.3 ps, +1,028.3  +2.3 ps, +1,028.1
Hold, FF, functional and shift                  +1.1 ps, +1.1 ps   +4.5 ps, +4.5 ps
Hold from input ports, FF (own check)           +1.12 ps           +9.38 ps
Power on the workload, TT                       92.8 mW            92.8 mW
Leakage, TT                                     2.95 mW            2.95 mW
Static IR drop                                  1.47% (10.3 mV)    1.47% (10.3 mV)
Clock pin slew, TT                              42.4 ps            47.6 ps
Hold buffers (own clock tree check)             876                920
============================================== ================== ==================

Not done
--------

- The M5 end-of-line fault above. The next step is for the route attempt to end with a check of
  the router's own rules over the whole block with every net restored (``check_drc``), and to
  release the held nets that a fault names, so that they are routed again with their wiring as
  first route.
- ``make signoff`` from a clean clone at 92d3b9b or later, and ``signoff run
  signoff/hbin_eco.toml --release``. Tag ``v2.1`` is not set.
