Release 2.1's ECO route checked after each attempt, and its sign-off
====================================================================

This record covers the runs that decided release 2.1 after run record ``16_release_2_1``: the
check that now ends each ECO route attempt (commit b5051f1), the ECO stages and the sign-off run
of the ECO configuration on the working build, ``make signoff`` from a clean clone of b5051f1,
and the release checks of both configurations. Every run used 8 flow threads, one
detailed route at a time.

The fault and its cause
-----------------------

Run 16's sign-off run of the ECO configuration failed on one routing fault: an M5 end-of-line
spacing at (192.1, 25.29) um between ``egress.g_buffer[3].memory.read_data[30]``, which the
functional stage routes, and a wire of ``_050253_``, which the stage holds. The router had reported
no marker there. Its checker (``drt::check_drc``) over a 20 um square on the same database, in a
new session, reports the fault under the same three rule names as sign-off.

A first version of the check ran at the end of the route attempt, in the attempt's own session,
with every held net restored. It reported 0 faults on the functional stage, while the same
check on the attempt's database in a new session reported the fault: in the session of the route,
the checker still saw the held nets as the router had read them, special. The check therefore
runs in a session of its own.

The check (``flow/eco_route.tcl``, ``flow/eco_route_check.tcl``)
-----------------------------------------------------------------

After each route attempt that leaves no router marker, a new session reads the attempt's
database, in which every held net is restored, and runs the router's checker over the parts of the
block that the touched nets' wiring reaches: squares of 40 um, each cut down to the touched shapes
within it and 1 um around them. A marker is a fault when it names a net that the attempt held
together with a touched net or a new cell. Every other marker lies between nets that the router
routed in the same run, as all nets were in release 2.0's full route: over the whole of release
2.0's database, which sign-off passes, the checker reports 705 markers (173 s, 38.5 GB on 8
threads, which is why the check covers only the touched parts). A fault releases the held nets it
names, and the next attempt routes them with their wiring as first route, where the router sees
both wires as its own.

``make eco-check-fails`` runs the check on a bad input: on release 2.0's routed database, the first
marker between two signal nets in a 40 um square (``net4759`` and ``net4755``, at (89.30, 59.85)
um) stands for a wire of a stage against a held wire, with one of the nets as the only touched net
and every other net held. The check reported it as a fault (48 s). Before that, the check was seen
to report the M5 fault above on the functional stage's first attempt of the earlier run.

ECO stages on the working build (commit b5051f1)
------------------------------------------------

The functional stage: 60 new cells (10 flops), as in run 16. Attempt 1 routed 164 nets with
63,857 held, and the router left 0 markers (313 s). Its check covered 14 boxes in 118 s: 203
markers, 3 faults, all the M5 fault between ``_050253_`` and
``egress.g_buffer[3].memory.read_data[30]``. Attempt 2 routed those 165 nets, with ``_050253_``
released: 0 markers (333 s), and its check 198 markers and 0 faults (108 s). Fill: 349 start fill
cells gave way, 90 new ones. The stage took 1,187 s.

The input hold stage: 44 endpoints under the stage's 9 ps aim in either mode on the functional
stage's database (the worst 0.57 ps, ``prim_data[5]`` into ``ingress.data[5]``), one
BUFx2_ASAP7_75t_R each. Attempt 1 routed 198 nets: 0 markers (215 s), and its check 138 markers
and 0 faults (84 s). Fill: 173 gave way, 85 new. The stage took 762 s. Its own timing sessions
after extraction: setup +2.3 ps (functional) and +1,028.1 ps (shift) at SS, hold +4.5 ps at FF in
both modes, worst hold from an input port +9.38 ps in both modes (``scan_in[6]`` to
``g_mid[1].bank.memory_data[3]/SI``).

After the stages had run, two comments in ``flow/eco_route.tcl`` were reworded before the commit.
The stages' input stamps in the working build were set to the committed file by hand rather than
running the stages again, so the working build's database comes from the same code with other
comments. ``make signoff`` on the clean clone below ran the stages from the committed files and made
the same databases, bit for bit (functional stage sha256 ``55edeb70fd41...c941``, input hold stage
``cee4f2cd219e...af96``).

``signoff run signoff/hbin_eco.toml -j 12 --record`` on that database, 695 s:

::

   PASS  frozen       5 of 5 items passed, 186 s
   PASS  lvs          7 of 7 items passed, 289 s
   PASS  drc          3 of 3 items passed, 627 s
   PASS  routing      6 of 6 items passed, 665 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS hbin_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Frozen check figures: cells added 104 (goal at most 198), removed 0, resized 0, moved 0 (goal 0),
nets rerouted 215 (goal at most 356); run 16 had 214, and the one more is ``_050253_``. Fill cells
are not counted by the check.

Worst paths, from the sign-off run's timing items:

::

   func SS setup  +2.3 ps     prop.mid[0].coalescer.entry_mask[11] -> prop.mid[0].coalescer.entry_bound[352]
   shift SS setup +1,028.1 ps scan_en (input) -> egress.rec_data[17]/SE
   func FF hold   +4.5 ps     g_lane[3].lane.return_ty[4] -> egress.g_buffer[2].memory.fine.memory/wdata_in[26]
   shift FF hold  +4.5 ps     g_lane[3].lane.return_ty[4] -> egress.g_buffer[2].memory.fine.memory/wdata_in[26]

``make check-eco`` on that database: floorplan, scan shift (16 chains of 801 to 809 flops, 12,832
flops), SLVT share 11.8% of 62,542 cells, the four-state reset check and the clock tree check
(insertion 273.3 ps, skew 56.9 ps, port register skew 20.0 ps, 920 hold buffers) pass, and the
input hold check passes at +9.38 ps in both modes (596 endpoints in func and 13,446 in shift, from
148 input ports). Release 2.1's hand-off set, made from that database (``make handoff-eco``), passed
its hand-off check (``make handoff-check-eco``; the two took 6.5 minutes together).

make signoff from a clean clone (commit b5051f1)
------------------------------------------------

``make signoff CORES=8`` on a clean clone of commit b5051f1 into an empty build folder, started at
07:46 and ended with status 0 after 9,140 s. For part of that time the working build ran its own
sign-off and release checks beside it (never beside its detailed route). In order:

- Release 2.0 from synthesis to GDS and its hand-off set. Detailed route 2,290 s in 24.6 GB. The
  database's sha256 is ``7aaf5a60146a...c56f``, as in runs 13, 14 and 16.
- Release 2.1's ECO stages, as on the working build: the functional stage's first attempt left 0
  router markers (346 s) and its check the 3 faults of the M5 fault, the second attempt 0 markers
  (297 s) and its check 0 faults (122 s and 112 s); the stage took 1,180 s. The input hold stage
  added 44 buffers, 0 markers (231 s), 0 faults (99 s), 828 s. The ECO database is the working
  build's, bit for bit (``cee4f2cd219e...af96``), and so is release 2.1's hand-off set's database.
- ``signoff run signoff/hbin.toml --record``: ``SIGNOFF PASS hbin: 27 passed; not applicable: lock,
  frozen, antenna, rebuilt, levels, faults, record``. Own checks 5 passed, 0 failed. Hand-off check
  passed. The input hold check fails on release 2.0's database at 1.12 ps in both modes
  (``prim_data[5]`` into ``ingress.data[5]``), as it must.
- ``signoff run signoff/hbin_eco.toml --record``: ``SIGNOFF PASS hbin_eco: 28 passed; not
  applicable: lock, antenna, rebuilt, levels, faults, record``; frozen check 104 added, 0 removed,
  0 resized, 0 moved, 215 nets rerouted. Own checks 5 passed, 0 failed; input hold check passed at
  +9.38 ps in both modes. Hand-off check of release 2.1's set passed.

The lock comparison does not apply in a clone outside the project's tree.

Release checks
--------------

In the project's own tree, where the lock comparison applies, on the working build whose two
databases are those of the clean clone bit for bit, at commit 9d69db3 with this record's figures
not yet committed:

- ``signoff run signoff/hbin.toml --release -j 6``: ``SIGNOFF PASS hbin: 29 passed; not applicable:
  frozen, antenna, rebuilt, levels, faults`` (lock 3 of 3, record 17 of 17), 1,281 s.
- ``signoff run signoff/hbin_eco.toml --release -j 4``: ``SIGNOFF PASS hbin_eco: 30 passed; not
  applicable: antenna, rebuilt, levels, faults`` (lock 2 of 2, frozen 5 of 5, goals 8 of 8, record
  17 of 17 against the ``hbin_eco`` rows of ``signoff.csv`` from the working build's ``--record``
  run above), 2,020 s, beside the clean clone's ECO stages.

The commits after b5051f1 change the layout picture script and its make target, the documents and
the run records, none of which the stages or the sign-off configurations read.

Release 2.0 against release 2.1
-------------------------------

Release 2.0's figures are from run ``13_release_2_0`` (its database rebuilt bit for bit since),
release 2.1's from the sign-off run of the ECO configuration above. Power and IR drop rest on the
macros' typical-only views and are estimates.

============================================== ================== ==================
Figure                                          Release 2.0        Release 2.1 (ECO)
============================================== ================== ==================
Cells, placed after routing                     62,438             62,542
Registers                                       12,822             12,832
Cell area, routed                               9,672.4 um2        9,683.8 um2
Setup, SS, functional and shift                 +2.3 ps, +1,028.3  +2.3 ps, +1,028.1
Hold, FF, functional and shift                  +1.1 ps, +1.1 ps   +4.5 ps, +4.5 ps
Hold from input ports, FF (own check)           +1.12 ps           +9.38 ps
Power on the workload, TT                       92.8 mW            92.8 mW
Leakage, TT                                     2.95 mW            2.95 mW
Static IR drop, VDD                             1.47% (10.3 mV)    1.47% (10.3 mV)
Clock pin slew, TT                              42.4 ps            47.6 ps
Hold buffers (own clock tree check)             876                920
Routed wire length                              438,868 um         440,019 um
============================================== ================== ==================

Not done
--------

- The check covers only the parts of the block that the touched wiring reaches, and it leaves to
  the router the markers among nets that the router routed in the same run; it does not stand in
  for sign-off's routing check, which passed.
- The ECO's scan chains hold 801 to 809 flops: each new flop stands in the chain of its nearest
  register, and chain 15 takes eight of the ten. The plan's "balanced within one flop" is not met
  by release 2.1; the own scan checks allow a spread of 11 for it.
