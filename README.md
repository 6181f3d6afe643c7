# hbin

`hbin` is the hierarchical binning unit of a tile-based GPU's raster front end. It keeps a
conservative depth bound for every tile of a 2048 x 2048-pixel region at four tile levels (32, 128
and 512 px, and the whole region), takes one primitive per cycle on a 128-bit valid/ready bus and
sends up to four 64-bit append records per cycle to the tile-list writer. It is one flat block in
ASAP7 with 22 fakeregfile macros: 16 fine-level bound banks, two mid-level banks and a four-macro
record buffer. Release 3.1 is the 1.125 GHz speed grade (888 ps), built from RTL on release 2.1's
outline and pins. It mends two faults of release 3.0: a record set could leave one cycle late after
back-pressure, against the 10-cycle bound, and the macros' setup and hold checks lacked the 10%
derate that the specification states. A part that meets 888 ps also meets the 941 ps of the
specification's ceiling, so release 3.1 replaces releases 3.0 and 2.1.

![Release 3.1's routed layout, run 21_release_3_1](runs/hbin_routed.png)

`make signoff` on a clean clone of commit 80c458e, into an empty build folder, built release 3.1 to
GDS and its hand-off set (run `21_release_3_1`). It ended with status 0: `SIGNOFF PASS` from the
sign-off command (27 checks passed), the project's own checks 6 of 6, the hand-off check, and the
input hold check's failure test. In the project's tree, on that database, the release check ended in

    SIGNOFF PASS hbin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 3.1's database has sha256
`e9c595810e25cddfc78f4ab3c1bd0da7fe23adfa055e21cac3acbf6eefbb942e`. The release check ran from
commit e37fff3, whose `runs/signoff.csv` holds run 21's figures, in 724 s on 12 cores, with the
lock comparison (3 of 3) and the record check (17 of 17) among its passes. Release 3.1 is the
annotated tag `v3.1`, on the commit that records run 21.

## Targets

Figures of run `21_release_3_1`, beside release 3.0's (run `20_release_3_0`). Power, IR drop and the
paths through the macros rest on the macros' typical-only views and are estimates.

| Target | Limit | Release 3.1 (run 21) | Release 3.0 (run 20) | Source |
|---|---|---|---|---|
| Clock, SS 0.63 V 100 C, setup slack | 888 ps (the grade), ceiling 941 ps | +4.9 ps functional, +928.2 ps shift | +2.8 ps, +1,067.0 ps | sign-off |
| Hold, FF, both modes | no negative slack | +3.6 ps, with 55 ps macro checks | +4.5 ps, with 50 ps macro checks | sign-off |
| Hold from every input port, FF, both modes | at least 5 ps | +13.52 ps | +7.42 ps | own input hold check |
| Port budgets | locked budgets in both modes | met; port register skew 13.7 ps at SS (bar 44.4 ps) | met | sign-off |
| Clock pin slew, TT | at most 60 ps | 41.0 ps | 40.1 ps | sign-off |
| Clock insertion, skew, port register skew, SS | aims 300, 60, 30 ps | 277.4, 52.1, 18.5 ps | 274.3, 39.9, 15.6 ps | own clock tree check |
| Hold buffers | aim under 1,000 | 938 | 926 | own clock tree check |
| Sustained rate | at least 0.9 primitives per cycle | 0.973 | 0.973 | bench `+test=workload` |
| Record latency | at most 10 cycles | 10, and 10 after back-pressure in the egress stall sequence | 12 after back-pressure | bench `+test=workload`, `+test=two_column` |
| Bank round trip, spread over banks | at most 6 cycles, equal | 4 cycles (RTL assertion), spread 0 | the same | bench `+test=workload` |
| Die | 1.5:1, 31,500 to 31,800 um2 | 217.890 x 145.260 um, 31,650.7 um2, pins as release 2.1 | the same | sign-off goal, floorplan check |
| Utilization, routed | 53% | 53.0% | 52.4% | floorplan check |
| SLVT share | at most 35% of cells | 12.1% | 12.5% | own check |
| Cells | about 50,000 planned | 60,245 synthesized, 61,827 placed | 58,482, 60,467 | sign-off, own check |
| Power on the workload, TT | - | 96.0 mW at 888 ps (macros 70.3 mW, leakage 2.95 mW) | 95.7 mW | sign-off |
| Static IR drop | 2% per rail | VDD 1.54%, VSS 1.49% | 1.55%, 1.49% | sign-off |
| DRC and LVS | clean | 0 router markers, 0 DRC; LVS by trace (the kit has no deck) | clean | sign-off, router report |
| Coverage | 90% of lines and branches | 99.6% and 99.5% | 99.6% and 99.5% | sign-off |
| Mutants | 85% of all, 70% of control | 90% of 30, 90% of 20 in control logic | 93.3%, 90% | sign-off |

## Building

The flow needs the tools of the `chip` machine image: OpenROAD and OpenROAD-flow-scripts (in
`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, `jq`, and the sign-off
command `signoff`, which is the project's sign-off and is not part of this repository.

| Command | What it does |
|---|---|
| `make sim` | every testbench run on the RTL |
| `make gate-check` | the bank clock gate rule, asserted from a top around the testbench |
| `make reset-check` | the reset rule on 154 internal registers, from the same top and build |
| `make coalescer-check` | the coalescer rule (no two live entries of one word), from the same top and build |
| `make prove` | the occupancy proof of the coalescer reservation (SymbiYosys, about 12 s) |
| `make trace-compare` | every bench run on the working RTL and on release 2.1's: the same refused cycles and records in the same cycles, or, in the runs where release 2.1's egress fault shows, the same records in the same order |
| `make unit-egress` | the egress's own testbench, with ids over all 24 bits, through the direct, bypass and macro-row paths |
| `make model` | the Murphi models of the propagation unit (needs the Debian package `rumur`; both pass, 42 s and 215 s on four threads) |
| `make place` | synthesis, floorplan and global placement into `build/hbin/` |
| `make route` | clock tree, hold repair in both modes, global and detailed routing |
| `make eco` | fill and extraction (`final`), the two repair stages on the routed database (`6_1_eco`, `6_2_eco`), GDS, timing and power reports |
| `make input-hold`, `make input-hold-fails` | hold at FF from every input port on the routed database, at least 5 ps in both modes, and the same check held to 100 ps, which must fail |
| `make handoff` | the hand-off set in `build/hbin/handoff/` (below) |
| `make signoff` | the flow to GDS and the hand-off set, then `signoff run`, the project's own checks (input hold among them) and the check of the hand-off set |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-routed` | the project's own checks on the routed design |
| `make ci` | the test command of every landing (below) |

The flow runs on 8 threads. In run `21_release_3_1`, beside CI and a mutant check, synthesis to the
end of the detailed route took 60 minutes (the route 44 minutes in 25.1 GB), and the repair stages,
the hand-off set, the sign-off run and the own checks another 36 minutes. A detailed route
takes up to 25 GB, so two at once do not fit in 48 GB.

`make ci` runs `signoff run signoff/hbin.toml --only lock,design,bench,coverage,mutants`, the flow
through global placement at 888 ps, `signoff run --early` on the placed database, and on the placed
design the floorplan check, the SLVT share, the four-state reset check and the scan shift, the
clock gate, reset and coalescer rule checks and the occupancy proof, each with its failure test on
a bad input, the trace comparison with release 2.1 and the egress's own testbench, each with its
failure test, and the failure test of the hand-off check.
Independent steps run side by side within `CI_CORES` (12 unless set), and the run ends with a
table of step times and a line `ci: N passed, N failed`.

`signoff` is the project's sign-off; only `SIGNOFF PASS` is signed off. The project's own checks
stand beside it for what it does not judge (scan chains, unknown outputs after reset, the SLVT share,
the floorplan targets, the clock tree's aims, hold from the input ports, the bank clock gates, the
reset of internal registers, the coalescer's occupancy and the hand-off set); they are
listed in the verification plan (Verification, Checks of the layout). There is no hardened
partition, so timing across levels does not apply.

## Hand-off set

`make handoff` writes, from the one routed database of the last repair stage (`6_2_eco.odb`):

| File | Content |
|---|---|
| `hbin.gds` | layout with the block's own layers and fill |
| `hbin.lef` | abstract: outline, pins and their layers, obstructions with the pins cut out, M9 supply pins |
| `hbin.v` | scan-inserted routed netlist, fill and taps left out |
| `hbin_ss.lib`, `hbin_ff.lib`, `hbin_tt.lib` | timing models from the extracted design, one session a corner |
| `hbin.spef` | parasitics, one file for every corner since the kit has one set of extraction rules |
| `hbin_func.sdc`, `hbin_shift.sdc` | constraints of each mode as the chip reads them |
| `hbin_pins_west.csv`, `hbin_pins_east.csv` | pin orders with layer and coordinates from the database |
| `hbin_{func,shift}_{ss,ff}.rpt` | setup and hold reports, summary and worst paths |
| `MANIFEST.json` | each file's checksum and that of the database |

`make handoff-check` holds every file to the database of the manifest and the ports of the LEF,
Liberty, netlist and pin orders to one list. How the chip uses the set is in the integration notes
(Integration).

## Open

- Margins are thin at 888 ps: setup +4.9 ps at SS, on the stage-1 register's paths into the mid
  request register, and hold +3.6 ps at FF, on a scan link from a fine bank into the coarse store.
  The launch clock of the worst setup paths arrives 30 to 60 ps after the capture clock (run 18),
  and the tree was not tuned for that.
- Placement regions that put each coalescer beside its mid bank were tried at placement and made
  the stage-1 register's paths longer (run 18); the coalescers stay where the placer puts them.
- Five mutants of the draw survive the mutant check, which runs the bench alone: 8 (a bit of the
  egress's bypass register stuck at 0) is caught by the egress's own testbench, 14 by the coalescer
  rule check, 26 and 106 by the reset rule check and 99 by the clock gate check.
- The bench numbers primitive ids from 1 and no run reaches 8,192 packets, so id bits 13 to 23 are
  never set in a record of the bench. Only the egress's own testbench drives them.
- The input hold check's failure test holds the routed design to a floor of 100 ps, not a database
  with a real input hold miss.
- The pin without access point that stopped the repair stage's route in runs 04 and 08 was not
  traced to a cause in placement. The stage routes the nets of such a pin again, up to twice.
- The reset rule never sees a clear or a dropped primitive in flight at a reset edge.
- The occupancy proof leaves the record credit free and proves safety only.
- No chip-level placement, routing or timing has read the hand-off set.

## Release notes

Release 3.1 is built from commit 80c458e; the commits after it change the trace comparison, add the
egress's own testbench and its CI steps, and change the documents, the run records and
`runs/signoff.csv`. Changes since release 3.0 (run 20 to run 21):

| Change | Reason and result |
|---|---|
| Egress: a bypass register takes a set that finds the record buffer empty and the read side with room | after back-pressure a set no longer leaves one cycle late; the bench's egress rate rule and egress stall sequence pass, where release 3.0's RTL fails the random runs and two_column |
| 10% derate on the macros' setup and hold checks (`set_timing_derate -cell_check 1.10`, early and late) | the checks are 55 ps, as the specification's timing budget states; hold +3.6 ps after repair |
| Trace comparison with release 2.1's RTL: cycle-exact where release 2.1 passes the bench, same records in the same order elsewhere | 8 runs equal, 4 with the same records in the same order |
| Egress unit testbench | catches mutant 8, which the bench misses |

Release 2.1's ECO scripts and patches, which releases 3.0 and 3.1 do not need, are kept in
`archive/release_2_1_eco/`, outside the build and CI. They run at commit 15f7458 (tag `v2.1`).

Release 3.0 is the annotated tag `v3.0` on commit 4361f9c, built from commit 04c4400; the commits
after it change only the documents, the run records and `runs/signoff.csv`. Changes since release
2.1, each with the class of run 18 that led to it. The changes were not measured one by one, and
run 20 has no failing endpoint:

| Change | Reason and result (run 18 to run 20, at 888 ps) |
|---|---|
| Release 2.1's change folded into `rtl/` and `tb/`; the ECO patches, their configuration and the functional and input hold ECO stages leave the build (kept in `archive/release_2_1_eco/`) | one RTL and one bench; every bench run gives release 2.1's refused cycles and records (`make trace-compare`) |
| Functional clock at 888 ps from synthesis on, and a sign-off goal of `period_ns` at most 0.888 | 58,482 cells synthesized, against 61,230 |
| Coarse store reads a lane's bound from its bound register one cycle after the widening | level select to propagation, 159 endpoints, worst -44.6 ps; the 17-way select leaves the path from the stage-1 register |
| Lane return takes the far bound through a one-hot select decoded one stage early | lane return, 14 endpoints, worst -29.4 ps |
| Repair stages give the registers behind the input ports 8 ps more hold uncertainty, where their hold from a port is at most 30 ps | input hold +7.42 ps without an ECO stage, 926 hold buffers |
| Flavour swap of the second repair stage aims at +2 ps | setup -50.7 ps (release 2.1's database) to +2.8 ps, 36 cells swapped |

Release 2.1 is the annotated tag `v2.1` on commit 15f7458: an ECO on release 2.0's routed database
that sets bit 30 of every record (`dir`) to the depth direction that chose the record's far bound.
Its ECO stages added 104 cells, moved none and rerouted 215 nets. `make signoff` on a clean clone of
commit b5051f1 (run `17_release_2_1_check`) passed both configurations, and the release check of
each passed in the project's tree (29 and 30 checks). Its database has sha256
`cee4f2cd219ef03813a5a9ce637e1245a33c2157bb6f084cf9d301143b4eaf96`, and its routed layout is
`runs/hbin_eco_routed.png`. Release 2.1's checkout builds it with `make signoff`.

Release 2.0 is the annotated tag `v2.0` on commit 90303f3. `make signoff` in run
`13_release_2_0`, on a clean clone of commit 0135735, built the hand-off set from database
`6_2_eco.odb` with sha256 `7aaf5a60146a320a848658d6b95dd79c80191b1222aa6e17b4f644a3d547c56f`, and
run 14 built the same database again on a clean clone of commit 7ef698f. The own checks (5 passed)
and `make handoff-check` passed in both. The locked die-area goal then held release 1.1's outline,
so the sign-off command ended in `SIGNOFF OPEN` with that goal as its only miss. Commit 90303f3
takes the locked goal of the new outline (31,500 to 31,800 um2) and empties the pending list. The
release check, `signoff run signoff/hbin.toml --release` from that commit on run 14's database in
its clone, ended in `SIGNOFF PASS` with 28 checks passed, the record check against run 13's figures
among them, in 13 minutes on 12 cores. The commits from 0135735 to 90303f3 change only the
documents, the run records, the locked limits and the pending list.

Changes since release 1.1:

| Change | Effect (run 11 to run 13) |
|---|---|
| Coalescers of 13 entries in place of 16, with `prim_ready` held to at most eight live entries, the same occupancy as before | cells 63,765 to 61,224 synthesized; every bench run gives the same refused cycles and records (`make trace-compare`) |
| Occupancy proof of the reservation, and an RTL assertion that no insert finds its coalescer full | the bound of 13 is proven and reached; 12 entries, or an admission of nine, fail |
| Outline derived again at 53% | die 33,319.4 to 31,650.7 um2, routed utilization 51.7% to 52.9% |
| Fanout limit of 64 in the global-route repair, with a second pass that sizes the new buffers, and a stop on any slew miss left there | worst signal slew at SS 286.6 to 276.2 ps, no ECO route |
| Coalescer rule check in the gate check's top | new survivor 14 of the mutant draw caught |

Release 1.1 is the annotated tag `v1.1`. It holds the RTL and its testbench, the constraints by mode,
the flow from synthesis through the two ECO stages, the hand-off scripts, the sign-off configuration
with the locked limits and the pending list, the specification, interface, verification plan,
integration notes and design review, and the run records. `make signoff` builds the hand-off set
from a clean checkout; the repository holds no netlist, database, GDS or SPEF.

The release was judged by `make signoff` in run `11_slvt_gates`, on a clean clone of commit
3c029cf: `SIGNOFF PASS` from the sign-off command (27 checks passed), the project's own checks (4
passed, the clock tree check missed its hold buffer aim) and `make handoff-check` (every check
passed). `signoff run signoff/hbin.toml --release` on the same database also ended in `SIGNOFF
PASS` (28 checks passed, the record check among them), in 12 minutes. The hand-off set names the
database `6_2_eco.odb` with sha256
`6c59c31c66ce9f45e81ff006a5437bfa171627aa4b757063e61c958d9bffd21c`. The commits after 3c029cf
change only the documents, the run records and the pending list's own row.

Changes since release 1.0:

| Change | Effect (run 07 to run 11) |
|---|---|
| Clock leaf nets whose registers span more than 60 um are split at the tree stage | clock pin slew at TT 67.4 to 38.1 ps, so the sign-off command passes |
| The 19 bank clock gates are SLVT `ICGx3` from the tree stage on | last register at SS 316.0 to 282.2 ps, skew 65.9 to 53.4 ps, hold buffers 1,078 to 1,048 |
| Reset rule check on 154 internal registers, in CI with its failure test | mutants 26 and 106 caught |

## Documents

The specification is in `doc/`: the design (`doc/spec.rst`), the interface (`doc/interface.rst`), the
verification plan (`doc/verification.rst`), integration notes and the design review table. Runs that
decided something are recorded in `runs/`, with the run table in `runs/index.rst`.
