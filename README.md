# hbin

`hbin` is the hierarchical binning unit of a tile-based GPU's raster front end. It keeps a
conservative depth bound for every tile of a 2048 x 2048-pixel region at four tile levels (32, 128
and 512 px, and the whole region), takes one primitive per cycle on a 128-bit valid/ready bus and
sends up to four 64-bit append records per cycle to the tile-list writer. It is one flat block in
ASAP7 at 1.0625 GHz (941 ps) with 22 fakeregfile macros: 16 fine-level bound banks, two mid-level
banks and a four-macro record buffer.

![Routed layout, run 11_slvt_gates](runs/hbin_routed.png)

The design is taken from RTL to GDS at full size on its frozen outline and is signed off: `make
signoff` on a clean clone of commit 3c029cf (run `11_slvt_gates`) ends in `SIGNOFF PASS`, with
every check of the sign-off command passed. The project's own checks pass except one aim of the
clock tree check, fewer than 1,000 hold buffers, which the routed design misses with 1,048; that
figure stands in `signoff/pending`, and `make signoff` exits non-zero for it. The hand-off set and
its check are described below.

## Targets

Figures of run `11_slvt_gates` (`make signoff` on a clean clone of commit 3c029cf, into an empty
build folder, 82 minutes). Power, IR drop and the paths through the macros rest on the macros'
typical-only views and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, SS 0.63 V 100 C | 941 ps | setup slack +5.6 ps in functional mode, +829.7 ps in shift | sign-off |
| Hold, FF, both modes | no negative slack | +5.0 ps | sign-off |
| Port budgets | locked budgets in both modes | met; port register skew 22.3 ps (bar 47 ps) | sign-off |
| Clock pin slew, TT | at most 60 ps | 38.1 ps | sign-off |
| Clock insertion, SS | aim 300 ps to the last register | 282.2 ps (mean arrival 238.4 ps) | own clock tree check, sign-off |
| Clock skew, SS | aim 60 ps | 53.4 ps (sign-off's figure 50.6 ps) | own clock tree check, sign-off |
| Port register skew, SS | aim 30 ps | 21.8 ps | own clock tree check |
| Hold buffers | aim under 1,000 | 1,048 (missed) | own clock tree check |
| Sustained rate | at least 0.9 primitives per cycle | 0.973 | bench `+test=workload` |
| Record latency | at most 10 cycles | 10 | bench `+test=workload` |
| Bank round trip, spread over banks | at most 6 cycles, equal | 4 cycles (RTL assertion), spread 0 | bench `+test=workload` |
| Die | 1.5:1, 33,000 to 33,400 um2 | 223.560 x 149.040 um, 33,319.4 um2 | sign-off goal, floorplan check |
| Utilization, routed | 53% | 51.7% | sign-off, floorplan check |
| SLVT share | at most 35% of cells | 10.4% | own check |
| Cells | about 50,000 planned | 63,765 synthesized, 65,968 placed after routing | sign-off |
| Power on the workload, TT | - | 94.3 mW (macros 68.2 mW, leakage 2.9 mW) | sign-off |
| Static IR drop | 2% per rail | VDD 1.39% (9.75 mV), VSS 1.41% (9.88 mV) | sign-off |
| DRC and LVS | clean | 0 router markers, 0 DRC; LVS by trace (the kit has no deck) | sign-off, router report |
| Coverage | 90% of lines and branches | 99.6% and 99.5% | sign-off |
| Mutants | 85% of all, 70% of control | 96.7% of 30, 85% of 20 in control logic | sign-off |

## Building

The flow needs the tools of the `chip` machine image: OpenROAD and OpenROAD-flow-scripts (in
`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, `jq`, and the sign-off
command `signoff`, which is the project's sign-off and is not part of this repository.

| Command | What it does |
|---|---|
| `make sim` | every testbench run on the RTL |
| `make gate-check` | the bank clock gate rule, asserted from a top around the testbench |
| `make reset-check` | the reset rule on 154 internal registers, from the same top and build |
| `make model` | the Murphi models of the propagation unit (needs the Debian package `rumur`; both pass, 42 s and 215 s on four threads) |
| `make place` | synthesis, floorplan and global placement into `build/hbin/` |
| `make route` | clock tree, hold repair in both modes, global and detailed routing |
| `make eco` | fill and extraction (`final`), the two ECO stages on the routed database, GDS, timing and power reports |
| `make handoff` | the hand-off set in `build/hbin/handoff/` (below) |
| `make signoff` | the whole flow to GDS and the hand-off set, then `signoff run signoff/hbin.toml --record`, the project's own checks on the routed design and the check of the hand-off set |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-routed` | the project's own checks on the routed design |
| `make ci` | the test command of every landing (below) |

The flow runs on 8 threads. `make signoff` took 82 minutes from a clean clone in run
`11_slvt_gates`: synthesis and placement about 10 minutes, detailed routing 38 minutes in 26 GB,
the ECO stages 4 minutes when they route nothing again (54 minutes in run `08_clock_slew_eco`, when
they did), the hand-off set about 9 minutes and the sign-off run about 12 minutes. A detailed route
takes up to 29 GB, so two at once, or a detailed route beside an ECO stage's route, do not fit in
48 GB.

`make ci` runs `signoff run signoff/hbin.toml --only lock,design,bench,coverage,mutants`, the flow
through global placement, `signoff run --early` on the placed database, and on the placed design the
floorplan check, the SLVT share, the four-state reset check and the scan shift, the clock gate and
reset rule checks, each with its failure test on a bad input, and the failure test of the hand-off
check. It ends with
a line `ci: N passed, N failed`.

`signoff` is the project's sign-off; only `SIGNOFF PASS` is signed off. The project's own checks
stand beside it for what it does not judge (scan chains, unknown outputs after reset, the SLVT share,
the floorplan targets, the clock tree's aims, the bank clock gates, the reset of internal registers
and the hand-off set); they are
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

- Hold buffers: 1,048 in the routed netlist against an aim of fewer than 1,000 (927 at the tree
  stage, 92 in shift mode, 29 after global routing). The chains end on logic between registers on
  different leaf nets (648), scan inputs between leaf nets (180), the primitive bus register (130)
  and macro write data inputs (87). SLVT clock gates took the count from 1,078 to 1,048, and chains
  restitched to favour links towards earlier-clocked leaf nets gave more buffers at the tree stage
  (record of run `11_slvt_gates`). The row stands in `signoff/pending`, and `make signoff` exits
  non-zero because of it.
- Margins are thin: setup +5.6 ps at SS and hold +5.0 ps at FF. A chip that times the block flat
  may see a few ps less hold.
- High-fanout nets are buffered on estimates that miss their routed resistance. In run
  `10_leaf_split` one net of 115 loads reached 320.8 ps at SS against 320 ps on its extracted
  wires, and the ECO stage began to route the block again; in run `11_slvt_gates` it reads 267.3 ps.
  An ECO route has once ended with 70 markers after three attempts (run `08_clock_slew_eco`).
- The pin without access point that stopped the ECO stage's route in runs 04 and 08 was not traced
  to a cause in placement. The ECO stage routes the nets of such a pin again, up to twice.
- Mutant 100 survives the mutant check and is argued, not tested, in the verification plan. Mutants
  26 and 106 are caught only by the reset rule check and mutant 99 only by the clock gate check,
  which the sign-off command does not run.
- The reset rule never sees a clear or a dropped primitive in flight at a reset edge.
- No chip-level placement, routing or timing has read the hand-off set.

## Release notes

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
