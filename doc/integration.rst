Integration
===========

``hbin`` is one flat hard block with one clock, one synchronous reset, a 128-bit primitive bus on its
west edge and four 64-bit record lanes on its east edge. It holds 22 ``fakeregfile`` macros and 16
scan chains. A GPU carries eight copies, one per raster engine, each fed by its engine's setup unit
and feeding its tile-list writer. This manual gives what the chip needs to place, clock, reset,
power, test and time the copies. The port behaviour is in the interface specification (Interface)
and the design in the specification (Hierarchical binning unit).

The hand-off set comes from release 3.1, the 1.125 GHz grade with 13-entry coalescers, tag v3.1.
Its database is the routed database of the last repair stage of run 21_release_3_1, built from commit
80c458e, 6_2_eco.odb with sha256
e9c595810e25cddfc78f4ab3c1bd0da7fe23adfa055e21cac3acbf6eefbb942e. The sign-off command of that run
ends in SIGNOFF PASS with 27 checks passed, and the die of 31,650.7 um2 lies inside the die-area
goal of 31,500 to 31,800 um2. The release check of the sign-off command on that database, in the
project's tree at commit e37fff3, also ends in SIGNOFF PASS, with 29 checks passed.

Release 3.1 keeps the outline, signal pins and supply pins of release 3.0, which are those of release
2.1, so a chip that placed either release takes release 3.1 in its place. The run record of release
3.0 compares the hand-off sets of releases 2.1 and 3.0 (Release 3.0 at 888 ps, Footprint). The set
of release 3.1 was not compared file by file with that of release 3.0. Its LEF view has the outline
given under Placement and 428 pins, the supply pins among them, and the hand-off check of run
21_release_3_1 finds the pins of the west and east edges in the project's pin order. The chip reads
the timing models, parasitics and insertion delays of release 3.1.

In run 21_release_3_1 the sign-off command finds +4.9 ps of setup at SS and +3.6 ps of hold at FF,
the latter on the scan link from a merge bound register of a fine bank into a lane bound register of
the coarse store. It gives a mean clock arrival of 236.6 ps and a port register skew of 13.7 ps at
SS, and the clock pin slew at TT is 41.0 ps at most, against the limit of 60 ps. The sign-off
command times the block with the project's own constraints, so its slacks differ slightly from those
of the hand-off reports under Port timing. The project's own clock tree check meets every one of its
aims, for insertion delay (277.4 ps, aim 300 ps), skew (52.1 ps, aim 60 ps), port register skew
(18.5 ps, aim 30 ps) and hold buffers (938, aim fewer than 1,000). The project's own input hold
check finds 13.52 ps of hold at FF from ``prim_data[120]`` in both modes, against its floor of 5 ps.
Every figure below that comes from a run names it. They are figures of run 21_release_3_1 at 888 ps.
Figures that rest on the macros' typical-only views are marked as estimates.

Hand-off set
------------

``make handoff`` writes the set from the database of the last repair stage, and ``make handoff-check``
checks it. Every file names the database it came from, and the manifest lists every file with its
checksum and the database's.

============================= ==========================================================================
File                          Contents
============================= ==========================================================================
``hbin.gds``                  the routed layout with the block's own layers and fill
``hbin.lef``                  abstract: outline, signal pins with their layers, VDD and VSS on M9,
                              obstructions
``hbin.v``                    the routed netlist with the 16 stitched scan chains, without fill and tap
                              cells
``hbin_ss.lib``,              timing model at SS, FF and TT, each written in a session of its own
``hbin_ff.lib``,              from the extracted design, with the outline's area and the leakage of
``hbin_tt.lib``               the corner
``hbin.spef``                 parasitics of the routed database, for every corner, since the kit has
                              one set of extraction rules
``hbin_func.sdc``,            the constraints of each mode as the flow reads them, written out in one
``hbin_shift.sdc``            file: clock, port budgets, case analysis, loads, drivers and derates
``hbin_pins_west.csv``,       the pin orders, one row a pin from north to south, with its direction,
``hbin_pins_east.csv``        edge, layer and shape in um from the database
``hbin_<mode>_<corner>.rpt``  setup and hold in the functional and shift modes at SS and FF, summary
                              and worst paths, one session each
``MANIFEST.json``             every file with its size and sha256, and the sha256 of the database
============================= ==========================================================================

The timing models carry no derate. ``write_timing_model`` sets the derates aside, so the arcs are
the block's nominal delays at each corner, while the block was closed with 5% on cells and nets and
10% on the macros' delays and on their setup and hold checks (55 ps in place of the view's 50 ps). The chip applies its own derates to the ``hbin`` instances.

The models are written without the case analysis of the functional mode, so the scan ports and
``scan_en`` keep their arcs. The chip holds ``scan_en`` low in its own functional constraints.

The SDC files are flattened by the tool and need no other file. Their port budgets count from the
clock pin of one register near the mean clock arrival of the block, which they name with
``-reference_pin``.

Clock
-----

``clk`` is the only clock. It runs at 888 ps (the 1.125 GHz grade) in the functional mode and at
5 ns (200 MHz) in scan shift, on the same pin at the centre of the north edge. The block has 19 clock gates of its own,
with their test enable from ``scan_en``, and the chip adds none.

The chip balances its tree to the ``clk`` pin of each copy with the insertion delay of the block.
The timing models give it as the earliest and latest arrival at the block's registers and macros,
without derates.

=================================== ================= ================= =================
Insertion delay, rise and fall (ps) SS                FF                TT
=================================== ================= ================= =================
earliest register                   184.5, 190.3      124.1, 127.5      145.3, 149.4
latest register                     253.8, 268.4      180.2, 192.0      205.1, 218.3
=================================== ================= ================= =================

Figures of run 21_release_3_1.

The port budgets of the SDC count from ``g_fine[2].bank.epoch[0]$_SDFF_PN0_/CLK``, whose clock
arrives 225.2 ps after the edge at ``clk`` at SS (early arrival with the block's derates, run
21_release_3_1).

Port timing
-----------

Minimum delays are 0 on every port. Inputs are timed as driven by a ``BUFx4_ASAP7_75t_R``.

=============================== ===== ================================== =====
Ports                           Dir   Budget outside the block (func)    Load
=============================== ===== ================================== =====
``prim_valid``, ``prim_data``   in    420 ps                             -
``rst_n``                       in    420 ps                             -
``prim_ready``                  out   380 ps                             2 fF
``rec_valid``, ``rec_data``     out   470 ps                             6 fF
``rec_ready``                   in    430 ps                             -
``scan_en``, ``scan_in``        in    40% of the period (2 ns in shift)  -
``scan_out``                    out   40% of the period (2 ns in shift)  4 fF
=============================== ===== ================================== =====

The functional budgets stay the same in the shift mode, and so do the loads, except that the shift
mode loads ``prim_ready`` with 4 fF. Each port meets one register inside the block with no logic
between, with three exceptions. ``rec_ready`` drives the load enables of the output and skid
registers. ``prim_valid`` and the packet-kind decode of ``prim_data`` bits 127:126 feed the next state
of ``prim_ready``. Bits 39:31 of each record lane, which the record format fixes at zero, come from
tie cells and meet no register.

The timing models give these arcs against the edge at ``clk``. Setup and hold are the worst over
the bits of each port, and clock to output is taken at 5.76 fF. Bits 125:124 of ``prim_data``, which
the block ignores, and the tied bits of ``rec_data`` have no arc.

=============================== ============== ============== ============== ==============
Port (ps)                       Setup SS       Hold SS        Setup FF       Hold FF
=============================== ============== ============== ============== ==============
``prim_data``                   116            143            23             113
``prim_valid``                  64             114            -15            106
``rst_n``                       -78            119            -82            109
``rec_ready``                   123            127            73             106
``scan_en``                     1,689          125            1,215          105
``scan_in``                     -46            137            -68            109
=============================== ============== ============== ============== ==============

=============================== ============== ==============
Clock to output (ps)            SS             FF
=============================== ============== ==============
``prim_ready``                  424            248
``rec_valid``                   434            255
``rec_data``                    444            256
``scan_out``                    534            319
=============================== ============== ==============

Figures of run 21_release_3_1.

On the extracted database, in one session per mode and corner, the block meets its budgets.

=========== ================== ================== ================== ==================
Mode        Setup SS (ps)      Hold SS (ps)       Setup FF (ps)      Hold FF (ps)
=========== ================== ================== ================== ==================
func        +4.9               +37.9              +166.4             +3.6
shift       +921.1             +37.9              +1,508.9           +3.6
=========== ================== ================== ================== ==================

Figures of run 21_release_3_1. Paths that start or end at a macro rest on its typical-only view
with 10% derate on its delays and on its setup and hold checks, so their slacks are estimates.

Reset
-----

``rst_n`` is synchronous to ``clk`` and active low. It comes from a register of the ``clk`` domain
within the input budget, and the block registers it at the west edge and once more in every unit.
One edge sampled low is enough. Let edge r be the first rising edge at which ``rst_n`` is sampled low
and edge x the first later edge at which it is sampled high.

================= ============================================================================
Edge              Ports
================= ============================================================================
r + 1             ``prim_ready`` goes low, and a packet offered at this edge may still be accepted
r + 1, r + 2      record sets may still transfer
r + 2             ``rec_valid`` goes low
r + 2 to x + 1    ``prim_ready`` and ``rec_valid`` stay low
x + 1             ``prim_ready`` rises
x + 2             the first edge at which a packet can be accepted
================= ============================================================================

The full sequence, with what is dropped, is in the interface specification (Interface, Reset).
While the chains shift, ``rst_n`` is held high.

Region origin
-------------

Each copy bins a region of 2048 x 2048 pixels whose top left corner is its origin. After reset the
origin is (0, 0), so the chip sends each copy a set-origin packet with its own region before the
copy's first primitive. The packet goes over the primitive bus like any other, applies to every
primitive accepted after it and never stalls the bus.

============ ============ ===========================================================
Bits         Field        Value
============ ============ ===========================================================
127:126      kind         1, configuration packet
125:124      -            ignored
123:120      opcode       0, set origin
31:16        ``op_y``     top edge of the region, pixels, unsigned
15:0         ``op_x``     left edge of the region, pixels, unsigned
============ ============ ===========================================================

The other bits are ignored. The origin (4096, 2048), for example, is
``0x4000_0000_0000_0000_0000_0000_0800_1000``. The depth direction is set the same way with opcode 1
and the direction in bit 0 (Interface, Configuration packet).

Pins
----

================ ======= ===== ===================================================================
Pins             Edge    Layer Order, north to south
================ ======= ===== ===================================================================
primitive bus    west    M4    ``prim_data[127]`` down to ``prim_data[64]``, ``prim_valid``,
                               ``prim_ready``, ``rst_n``, ``prim_data[63]`` down to ``prim_data[0]``
record lanes     east    M4    lane 0 (``rec_valid[0]``, ``rec_data[63]`` down to ``rec_data[0]``),
                               lane 1 (``rec_valid[1]``, ``rec_data[127:64]``), ``rec_ready``,
                               lane 2 (``rec_valid[2]``, ``rec_data[191:128]``), lane 3
                               (``rec_valid[3]``, ``rec_data[255:192]``)
``clk``          north   M5    centre of the edge
scan             south   M5    ``scan_in[i]`` and ``scan_out[i]`` 2 um apart at the foot of the
                               i-th sixteenth of the core from the west, ``scan_en`` at the centre
================ ======= ===== ===================================================================

The west order is the setup unit's bit order and the east order the list writer's. The pins of both
edges are spread evenly from 1 um inside the top of the core to 1 um inside its bottom, on M4
tracks. The pin-order files of the hand-off give each pin's shape as placed in the database.

Placement
---------

The abstract obstructs M1 to M9 and the threshold-implant layers over the whole outline. Each pin is
cut out of its layer's obstruction with one track of clearance, 0.048 um on M4 and M5 and 0.080 um
on M9, so the chip reaches the signal pins from outside the outline and its grid lands on the M9
supply pins. Nothing of the chip routes across a copy. The outline is 217.890 x 145.260 um and the
core 213.570 x 140.940 um, so the cells of the block sit 2.16 um inside the outline on every side.

The buses run straight to the neighbours only where the pin orders keep their north-to-south
sense.

============= =============================== ==================== ===================================
Orientation   Primitive bus, record lanes     Order on the edges   Neighbours without crossed buses
============= =============================== ==================== ===================================
R0            west, east                      as listed            setup unit to the west, list
                                                                   writer to the east
MY            east, west                      as listed            setup unit to the east, list
                                                                   writer to the west
MX            west, east                      reversed             only neighbours mirrored alike
R180          east, west                      reversed             only neighbours mirrored alike
============= =============================== ==================== ===================================

Eight copies therefore go in R0 or MY, for instance a column of four in R0 beside a column of four
in MY with the list writers between the columns. MX and R180 also move ``clk`` to the south edge
and the scan pins to the north. The rotations by 90 and 270 degrees bring the M4 pins onto the
north and south edges, across the horizontal direction of M4, and are not used. The north and south
edges carry ``clk`` and the scan pins on M5, so copies placed one above another need a routing
channel between them.

Power
-----

The block has one supply pair, VDD and VSS at 0.7 V. Its supply pins are the M9 straps of its grid,
1.6 um wide and running the height of the core, in pairs repeating every 21.6 um. Measured from the
west edge of the outline, the VSS straps are centred at 6.16 + 21.6 k um and the VDD straps at
9.36 + 21.6 k um, for k from 0 to 9, on the outline of 217.890 x 145.260 um with the core 2.16 um
inside it (run 21_release_3_1). M8 straps of the same width and pitch run beneath them from west to
east. The chip's M9 grid joins the block on these straps at the same pitch and offset. Inside, the
grid runs down through M7, M6 and M5 straps to the M1 and M2 rails, and the M5 straps over each
macro join the macro's M4 supply pins.

The block is budgeted 2% of the supply, 14 mV, of static drop on each rail, measured from its M9
pins. The drop of the chip's grid adds to it, so the chip keeps its own share apart.

=========================================== ======================================================
Figure                                      Run 21_release_3_1
=========================================== ======================================================
static drop from the M9 pins, estimate      VDD 1.54% (10.8 mV), VSS 1.49% (10.4 mV)
power on the throughput workload at TT,     96.0 mW a copy at 888 ps, of which macros 70.3 mW and
estimate                                    leakage 2.95 mW, and 768 mW for eight copies
leakage in the timing models                SS 3.49 mW, FF 2.90 mW, TT 2.93 mW
=========================================== ======================================================

Scan
----

The block has 16 chains, each from ``scan_in[i]`` to ``scan_out[i]``. ``scan_en`` high shifts all of
them at 5 ns with ``rst_n`` held high. The scan flops are ``SDFHx1_ASAP7_75t_R``, which has only an
inverted output, so each flop inverts the shifted data. No inverter sits on a link between flops.
A chain of an odd number of flops therefore gives the inverted data, and a chain of an even number
the true data.

=========== =========== ==================================================
Chains      Flops       ``scan_out[i]`` gives the data of ``scan_in[i]``
=========== =========== ==================================================
0 to 7      808 each    true
8 to 15     807 each    inverted
=========== =========== ==================================================

Figures of run 21_release_3_1, 12,920 scan flops in all. The project's own scan shift check traced
the chains in the netlist of the database and shifted them in simulation with this polarity.

``scan_en`` fans out to every scan flop and clock gate. Its setup of 1,689 ps at SS is more than a
functional cycle, so it changes only while the clock runs at the shift period, and the chip holds it
low in the functional mode. Its hold is 125 ps at SS and 105 ps at FF (run 21_release_3_1).

What was run
------------

The hand-off set was written by ``make signoff`` in run 21_release_3_1 on a clean clone of commit
80c458e, from the database of its second repair stage. The check that ``make handoff-check`` runs
passed on the set in that run. The figures of the sign-off command above were read from its report
of that run, and those of the project's own checks from the run's log. For these notes, OpenROAD
read back the set's LEF and its three timing models without error, and the insertion delays, port
arcs and leakage above were read from those timing models. The reference register's clock arrival
was read in an OpenROAD session on the database with its SPEF and ``hbin_func.sdc`` at SS, which
gave the same worst setup and hold slacks as ``hbin_func_ss.rpt``. The scan chains and the cells
that meet each port were traced again in ``hbin.v``, the chains with the same lengths and no
inverter on a link. The database was not extracted again to compare the SPEF. The set has not been
read by a chip-level flow, no copy has been placed or routed at chip level, and the chip's grid and
drop have not been analysed with the block.
