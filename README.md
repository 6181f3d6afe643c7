# hbin

`hbin` is the hierarchical binning unit of a tile-based GPU's raster front end. It keeps a
conservative depth bound for every tile of a 2048 x 2048-pixel region at four tile levels (32, 128
and 512 px, and the whole region), takes one primitive per cycle on a 128-bit valid/ready bus and
sends up to four 64-bit append records per cycle to the tile-list writer. It is one flat block in
ASAP7 at 1.0625 GHz (941 ps) with 22 fakeregfile macros: 16 fine-level bound banks, two mid-level
banks and a four-macro record buffer.

![Routed layout, run 13_release_2_0](runs/hbin_routed.png)

Release 2.0 cuts each mid bank's coalescer from 16 entries to 13, the depth that the reservation
needs (specification, Reservation, and Occupancy proof), and derives the outline again at 53%
utilization. Release 2.0 is tag `v2.0` on commit 90303f3; release 2.1, below, is an ECO on its database. Its database was
made by `make signoff` in run `13_release_2_0` and again, bit for bit, in run 14. The release check,
`signoff run signoff/hbin.toml --release` from commit 90303f3 on that database, ended in

    SIGNOFF PASS hbin: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock comparison does not apply in a clone outside the project's tree, and `signoff lock` gave
`LOCK PASS` in the project's own tree. The project's own checks pass, every clock tree aim among
them, and so does the hand-off check.

## Release 2.1

Release 2.1 sets bit 30 of every record (`dir`) to the depth direction that chose the record's far
bound, so that a tile-list writer can merge far bounds without following configuration packets
(interface specification, Records). Nothing else on valid lanes changes. Release 2.0 drives the bit
low. The change is an ECO on release 2.0's routed database: the RTL and bench changes are patches in
`eco/`, which make applies to copies, and `signoff/hbin_eco.toml` judges the result against the
same locked limits, with release 2.0's database as its frozen start.

The ECO stages add 104 cells (the change's 58 cells with 10 flops, 2 repair buffers and 44 hold
buffers at the input ports), move, remove and resize none, and reroute 215 nets, with every other
net held as it was. Each route attempt is checked afterwards with the router's checker, which
found the one M5 fault of run `16_release_2_1` and had it routed again. Hold from the input ports
rises from +1.1 ps to +9.4 ps at FF in both modes.

Release 2.1 is the annotated tag `v2.1`. `make signoff` on a clean clone of commit b5051f1, into
an empty build folder, ended with status 0 after 9,140 s (run `17_release_2_1_check`): `SIGNOFF
PASS` on both configurations (27 checks passed for release 2.0, 28 for release 2.1), the own
checks 5 of 5 on each database, the input hold check passing on release 2.1's and failing on
release 2.0's as it must, and the hand-off check of both sets. In the project's tree, where the
lock comparison applies, the release check of each configuration on the same databases ended in

    SIGNOFF PASS hbin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hbin_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 2.1's database (`build/eco/7_2_hold.odb`, copied into its hand-off set as `6_2_eco.odb`)
has sha256 `cee4f2cd219ef03813a5a9ce637e1245a33c2157bb6f084cf9d301143b4eaf96`; release 2.0's is
unchanged. `make picture-eco` draws the routed layout below, with the ECO's cells in green.

![Release 2.1's routed layout, run 17_release_2_1_check](runs/hbin_eco_routed.png)

Figures of release 2.1's sign-off run in run `17_release_2_1_check` (commit b5051f1), beside release
2.0's (run `13_release_2_0`):

| Target | Limit | Release 2.0 | Release 2.1 (ECO) |
|---|---|---|---|
| Clock, SS, setup slack, functional and shift | 941 ps | +2.3 ps, +1,028.3 ps | +2.3 ps, +1,028.1 ps |
| Hold, FF, both modes | no negative slack | +1.1 ps | +4.5 ps |
| Hold from every input port, FF, both modes | at least 5 ps (release 2.1) | +1.12 ps | +9.38 ps |
| Clock pin slew, TT | at most 60 ps | 42.4 ps | 47.6 ps |
| Clock insertion, skew, port register skew, SS (own check) | 300, 60, 30 ps | 273.2, 56.9, 20.5 ps | 273.3, 56.9, 20.0 ps |
| Hold buffers (own check) | aim under 1,000 | 876 | 920 |
| Cells placed, cell area | - | 62,438, 9,672.4 um2 | 62,542, 9,683.8 um2 |
| Cells added, moved, nets rerouted (frozen check) | at most 198, 0, 356 | - | 104, 0, 215 |
| Scan chains | 16 | 801 or 802 flops | 801 to 809 flops |
| Power on the workload, TT (estimate) | - | 92.8 mW | 92.8 mW |
| Static IR drop (estimate) | 2% per rail | 1.47% | 1.47% |
| Routing, DRC, LVS | clean | clean | clean |

## Targets

Figures of run `13_release_2_0` (`make signoff` on a clean clone of commit 0135735, into an empty
build folder, 77 minutes). Power, IR drop and the paths through the macros rest on the macros'
typical-only views and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, SS 0.63 V 100 C | 941 ps | setup slack +2.3 ps in functional mode, +1,028.3 ps in shift | sign-off |
| Hold, FF, both modes | no negative slack | +1.1 ps | sign-off |
| Port budgets | locked budgets in both modes | met; port register skew 14.4 ps (bar 47 ps) | sign-off |
| Clock pin slew, TT | at most 60 ps | 42.4 ps | sign-off |
| Clock insertion, SS | aim 300 ps to the last register | 273.2 ps (mean arrival 233.0 ps) | own clock tree check, sign-off |
| Clock skew, SS | aim 60 ps | 56.9 ps (sign-off's figure 53.1 ps) | own clock tree check, sign-off |
| Port register skew, SS | aim 30 ps | 20.5 ps | own clock tree check |
| Hold buffers | aim under 1,000 | 876 | own clock tree check |
| Sustained rate | at least 0.9 primitives per cycle | 0.973 | bench `+test=workload` |
| Record latency | at most 10 cycles | 10 | bench `+test=workload` |
| Bank round trip, spread over banks | at most 6 cycles, equal | 4 cycles (RTL assertion), spread 0 | bench `+test=workload` |
| Die | 1.5:1, 31,500 to 31,800 um2 | 217.890 x 145.260 um, 31,650.7 um2 | sign-off goal, floorplan check |
| Utilization, routed | 53% | 52.9% | sign-off, floorplan check |
| SLVT share | at most 35% of cells | 11.8% | own check |
| Cells | about 50,000 planned | 61,224 synthesized, 62,438 placed after routing | sign-off |
| Power on the workload, TT | - | 92.8 mW (macros 68.2 mW, leakage 2.9 mW) | sign-off |
| Static IR drop | 2% per rail | VDD 1.47% (10.3 mV), VSS 1.42% (9.92 mV) | sign-off |
| DRC and LVS | clean | 0 router markers, 0 DRC; LVS by trace (the kit has no deck) | sign-off, router report |
| Coverage | 90% of lines and branches | 99.6% and 99.5% | sign-off |
| Mutants | 85% of all, 70% of control | 93.3% of 30, 90% of 20 in control logic | sign-off |

Against release 1.1 (run `11_slvt_gates`, the same flow on the 16-entry RTL and its outline):

| Figure | Release 1.1 | Release 2.0 |
|---|---|---|
| Cells, synthesized | 63,765 | 61,224 |
| Cells, placed after routing | 65,968 | 62,438 |
| Cell area, routed (taps in, fill out) | 10,160.0 um2 | 9,672.4 um2 |
| Die | 223.560 x 149.040 um, 33,319.4 um2 | 217.890 x 145.260 um, 31,650.7 um2 |
| Core | 219.240 x 144.720 um, 31,728.4 um2 | 213.570 x 140.940 um, 30,100.6 um2 |
| Utilization, routed | 51.7% | 52.9% |
| Power on the workload, TT | 94.3 mW | 92.8 mW |
| Leakage, TT | 2.95 mW | 2.95 mW |
| Setup, SS, functional and shift | +5.6 ps, +829.7 ps | +2.3 ps, +1,028.3 ps |
| Hold, FF, functional and shift | +5.0 ps, +5.0 ps | +1.1 ps, +1.1 ps |
| Hold buffers | 1,048 | 876 |
| Clock insertion and skew, SS (own check) | 282.2 ps, 53.4 ps | 273.2 ps, 56.9 ps |
| Static IR drop, VDD and VSS | 1.39%, 1.41% | 1.47%, 1.42% |
| Detailed route | 38.0 min, 26.1 GB | 35.4 min, 24.9 GB |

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
| `make trace-compare` | every bench run on the working RTL and on release 1.1's, with the same refused cycles and records required |
| `make model` | the Murphi models of the propagation unit (needs the Debian package `rumur`; both pass, 42 s and 215 s on four threads) |
| `make place` | synthesis, floorplan and global placement into `build/hbin/` |
| `make route` | clock tree, hold repair in both modes, global and detailed routing |
| `make eco` | fill and extraction (`final`), the two ECO stages on the routed database, GDS, timing and power reports |
| `make handoff` | the hand-off set in `build/hbin/handoff/` (below) |
| `make eco-source` | release 2.1's RTL and bench: copies of `rtl/` and `tb/` in `build/eco/src/` with the patches of `eco/` applied |
| `make eco-bench-fails` | release 2.1's bench on release 2.0's RTL and on two mutants of the change, each of which must fail the direction run |
| `make eco-release` | release 2.1's ECO stages on a copy of release 2.0's routed database (`build/eco/`), its GDS and reports |
| `make eco-route-fails` | the ECO route's held-wiring comparison on a bad input (a held net whose wiring changed), on release 2.0's routed database; it must fail and name the net (50 s) |
| `make eco-check-fails` | the check that ends each ECO route attempt, on a bad input (a checker marker between the one touched net and a held net), on release 2.0's routed database; it must report the fault (48 s) |
| `make handoff-eco`, `make check-eco` | release 2.1's hand-off set, and the project's own checks with the input hold check on its database |
| `make signoff` | release 2.0's flow to GDS and its hand-off set, then release 2.1's ECO stages and set, and for each release `signoff run` on its configuration, the project's own checks and the check of the hand-off set |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-routed` | the project's own checks on the routed design |
| `make ci` | the test command of every landing (below) |

The flow runs on 8 threads. `make signoff` took 77 minutes from a clean clone in run
`13_release_2_0`: synthesis and placement about 11 minutes, detailed routing 35 minutes in 25 GB,
the ECO stages 4 minutes when they route nothing again (54 minutes in run `08_clock_slew_eco`, when
they did), the hand-off set about 9 minutes and the sign-off run about 12 minutes. A detailed route
takes up to 29 GB, so two at once, or a detailed route beside an ECO stage's route, do not fit in
48 GB.

`make ci` runs `signoff run signoff/hbin.toml --only lock,design,bench,coverage,mutants`, the flow
through global placement, `signoff run --early` on the placed database, and on the placed design the
floorplan check, the SLVT share, the four-state reset check and the scan shift, the clock gate,
reset and coalescer rule checks and the occupancy proof, each with its failure test on a bad input,
the trace comparison with release 1.1 and the failure test of the hand-off check. For release 2.1 it
applies the patches and runs `signoff run signoff/hbin_eco.toml --only lock,design,bench` and `make
eco-bench-fails`. Independent steps run side by side within `CI_CORES` (12 unless set), and the run
ends with a table of step times and a line `ci: N passed, N failed`.

`signoff` is the project's sign-off; only `SIGNOFF PASS` is signed off. The project's own checks
stand beside it for what it does not judge (scan chains, unknown outputs after reset, the SLVT share,
the floorplan targets, the clock tree's aims, the bank clock gates, the reset of internal registers,
the coalescer's occupancy and the hand-off set); they are
listed in the verification plan (Verification, Checks of the layout). There is no hardened
partition, so timing across levels does not apply.

## Hand-off set

`make handoff` writes, from the one routed database of the last ECO stage (`6_2_eco.odb`):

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

- Release 2.1's scan chains hold 801 to 809 flops, since each new flop joins the chain of its
  nearest register; the plan's balance within one flop holds for release 2.0 only.
- The router does not check every rule of its wires, or cells' own shapes, against the wires that
  the ECO stages hold. Nets beside new cells are not held, and each route attempt is checked
  afterwards with the router's checker in a new session; that check covers only the parts of the
  block that the touched wiring reaches, and it leaves to the router the markers among nets that
  the router routed together.
- Margins are thin: setup +2.3 ps at SS in both releases, and hold at FF +1.1 ps in release 2.0
  and +4.5 ps in release 2.1. Release 2.1 holds every path from an input port at +9.38 ps or more;
  release 2.0's primitive bus into its port register has +1.12 ps, and its driver is the chip's,
  so a chip that times release 2.0 flat may see less.
- The pin without access point that stopped the ECO stage's route in runs 04 and 08 was not traced
  to a cause in placement. The ECO stage routes the nets of such a pin again, up to twice.
- Mutant 14 of the new draw (an insert that never finds its word's live entry) survives the mutant
  check and is caught only by the coalescer rule check, and mutants 27 and 106 only by the reset
  rule check and 99 only by the clock gate check, which the sign-off command does not run.
- The reset rule never sees a clear or a dropped primitive in flight at a reset edge.
- The occupancy proof leaves the record credit free and proves safety only.
- No chip-level placement, routing or timing has read the hand-off set.

## Release notes

Release 2.1 is the annotated tag `v2.1`, on the commit that records run `17_release_2_1_check`.
Its database was made by the ECO stages of commit b5051f1 on release 2.0's routed database, in the
working build and again in `make signoff` on a clean clone of that commit, bit for bit; both
configurations passed their release checks in the project's tree (above). The commits after b5051f1
change the layout picture script, the documents and the run records. Changes since release 2.0:

| Change | Effect (run 13 to run 17) |
|---|---|
| Bit 30 of every record carries the depth direction in force (patches in `eco/`) | 58 cells and 10 flops by ECO, none of release 2.0's moved, removed or resized |
| Hold buffers at the input ports in a second ECO stage | hold from the input ports +1.12 ps to +9.38 ps at FF, 44 buffers |
| ECO route with every untouched net held, and each attempt checked with the router's checker | 215 nets rerouted, routing clean |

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
