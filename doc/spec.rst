Hierarchical binning unit
=========================

The hierarchical binning unit ``hbin`` keeps a conservative depth bound for every tile of its
2048 x 2048-pixel region at four tile levels, and sends one append record for every tile update to
the tile-list writer. A GPU carries eight of these units, one per raster engine. The unit is one flat
block in ASAP7 with one clock at 888 ps (1.125 GHz), 22 fakeregfile macros and 60,245 standard
cells after synthesis (release 3.1, run ``21_release_3_1``). The ports, packet and record formats, handshakes and the reset sequence are given in
the interface specification (Interface). This document covers the design behind them.

Data flows from west to east. A primitive enters on the west edge, passes the ingress register, the
level selector and the issue stage, is split over four update lanes, and leaves as up to four
records on the east edge. Each lane sits between its own four fine banks, so the bank round trip
stays local, and the long wires are the pipelined east-west path.

Levels and mapping
------------------

======= ======= ================ ================================= =================
Level   Tile    Tiles in region  Store                             Tiles per word
======= ======= ================ ================================= =================
0       32 px   64 x 64          16 fine banks, fakeregfile_128x64 2
1       128 px  16 x 16          2 mid banks, fakeregfile_64x64    2
2       512 px  4 x 4            flops in the coarse store         -
3       region  1                flops in the coarse store         -
======= ======= ================ ================================= =================

A bound is 32 bits, ``{z_max, z_min}``, and a 64-bit bank word holds two tiles, half h in bits
``32h+31:32h``. The empty bound is (``z_min`` = 0xFFFF, ``z_max`` = 0x0000). Each bank word also has
a valid flop, and a word whose valid flop is clear reads as two empty bounds, whatever the macro
holds.

The lane of tile (ty, tx) is ``{ty[0], tx[0]}`` at every level. The tiles of a 2 x 2 footprint have
four different parities, so each lane carries at most one update per primitive, and record lane k
always carries lane k's tile.

========== ================================ ============================ ==========
Level      Bank                             Word or entry                Half
========== ================================ ============================ ==========
0          ``{ty[0], tx[0], ty[1], tx[1]}`` ``{ty[5:2], tx[5:3]}``       ``tx[2]``
1          mid bank ``ty[0]``               ``{ty[3:1], tx[3:1]}``       ``tx[0]``
2          coarse store                     entry ``{ty[1:0], tx[1:0]}`` -
3          coarse store                     entry 16                     -
========== ================================ ============================ ==========

Lane k therefore reaches only fine banks 4k to 4k+3, and the switch of a lane selects among its four
fine banks, its mid bank and the coarse store. Lanes 0 and 1 share mid bank 0 as its two halves, and
lanes 2 and 3 share mid bank 1. A level-1 footprint two tiles wide that starts at an odd ``tx`` puts
two words in each mid bank, and is issued over two cycles, one tile column each.

Pipeline
--------

Edges count from the acceptance edge, numbered 0.

====== ======================================================================= ===============
Edge   Stage                                                                   Place
====== ======================================================================= ===============
0      ingress register (data, offer and a copy of ``prim_ready``)             west strip
1      origin subtract, clamp, tile coordinates, level select, split; stage-1  west strip
       register in two copies
2      lane and mid-bank request registers, coarse-store widening, coalescer   lane groups
       inserts and takes
3      macro read, word valid flop and clear epoch sampled                     bank
4      read data register                                                      bank
5      merge and masked write to the macro, result register                    bank
6      lane return register                                                    lane group
7      record assembly into the output register, skid register or buffer       east strip
8      transfer on the record lanes                                            east edge
====== ======================================================================= ===============

The round trip R from the lane request register to the lane return register is four cycles for
every fine bank, both mid banks and the coarse store, so the nominal record latency is eight cycles.
The coarse store widens its flops at edge 2 and registers each lane's tile number. One cycle later it
selects the lane's bound from its flops, which by then hold the widening of the lane's own slot, and
passes it through three result registers (edges 3, 4 and 5) to match the banks. Reading after the flops keeps the
17-way select off the widening path from the stage-1 register.

The lane return register takes the far bound from one of 20 16-bit fields: ``z_min`` and ``z_max``
of both halves of each of the lane's four fine words (16 fields), and the two bounds of the mid and
of the coarse result. The field
is decoded from the lane's tag one stage early (target, bank, half and depth direction) into a
registered one-hot select, so the return register sees an AND-OR of the fields behind a register.

A split level-1 primitive is detected in stage 1. The stage-1 register holds it for its second
column, and a packet accepted right behind it waits in a register of its own, so that the issue
logic reads the stage-1 register alone. ``prim_ready`` is low between edges 1 and 2 of a split
primitive, so at most one packet is accepted behind it before the hold. The worst accepted sequence, two split primitives back to back, reaches the
10-cycle bound of the requirements exactly.

The stage-1 register and its valid flag are built twice, so that each copy drives only its own unit.
The fan-out of one register into the coarse store's update was the worst setup path of the routed
run ``04_flow_repairs``. Both copies load the same slot on the same edge.

=============== ============================================== ======= ==============================
Copy            Fields                                         Flops   Read by
=============== ============================================== ======= ==============================
``slot``        clear, placed, split, level, box in level-0    86 + 1  lane requests, record set,
                tiles, ``z_min``, ``z_max``, direction, id             the hold of a split slot
``prop_slot``   the same without direction and id              61 + 1  mid-bank requests, coalescer
                                                                       inserts, coarse store
=============== ============================================== ======= ==============================

Synthesis would merge two equal registers into one, so both copies are marked ``keep``. Because
``keep`` also holds bits that nothing reads, the slot carries the clamped box in level-0 tiles, not
in pixels.

Banks
-----

Each of the 18 banks is one ``hbin_bank`` with its own read-merge-write pipeline, clock gate, word
valid flops and clear epoch.

Read, merge and write
~~~~~~~~~~~~~~~~~~~~~

The lane's request register drives the macro's read address directly. One edge later the macro
reads, and the bank samples the word's valid flop and tags the request with the bank's epoch. The
read data register follows. The merge then takes exactly one cycle from the registered read data to
the macro's write port. The base word is the newer forwarding entry on an address and epoch match,
else the older one, else the read data when the word is valid, else the empty word. Each half that
the request widens takes the smaller ``z_min`` and the larger ``z_max``. The write changes only the
widened halves, through ``wmask_in``, except that a write to an invalid word writes both halves.

Forwarding
~~~~~~~~~~

The bank keeps its last two merged words. The newer entry is the result register itself, and the
older one keeps only the word, because its match is decided one cycle early and registered as a
one-hot select. An entry holds the whole merged word and is forwarded whole on an address match,
whatever its write mask was. Note that a read and a write of one address on one edge return
undefined data from the macro, and the older entry covers exactly that case. Entries expire two
cycles after their write, so an idle bank holds nothing that a later request could match.

Clear epoch
~~~~~~~~~~~

A bank clear reaches every bank in the slot where it passes the issue stage. At the next edge the
bank clears all its word valid flops and advances its 3-bit epoch. A clear of the valid flops wins
over a set on the same edge. A write is made, and its valid flop set, only if the request's epoch
equals the bank's epoch, so writes of requests issued before the clear are dropped. Forwarding
compares the entry's epoch with the epoch of the request being merged, and the entry is loaded even
when its write is dropped. A request issued before a clear therefore still sees every earlier
widening, and a request issued after it sees none. The epoch needs to tell apart only the requests
in flight, which live three cycles, so three bits are enough for clears on every edge.

Clock gate
~~~~~~~~~~

Each bank has one clock gate behind the wrapper ``hbin_clock_gate``, an ``ICGx1_ASAP7_75t_R`` in the
RTL and the synthesized netlist and an ``ICGx3_ASAP7_75t_SL`` from the clock tree stage on. Its
enable is the request, the clear, any stage of the pipeline or forwarding entry in flight, and the
local reset.
The clear is part of the enable because an idle bank must still clear its valid flops, and the
reset is part of it so that every gated register sees its synchronous reset. The test enable is
``scan_en``. The gated clock drives the macro's ``rclk`` and ``wclk`` and every bank register except
the local reset flop.

Propagation unit
----------------

Every primitive widens every tile of every coarser level that its box overlaps. Level 2 and level 3
are 17 flop tiles in the coarse store, widened at edge 2. Level-1 widenings from level-0 primitives
go into a coalescer of 13 entries for each mid bank, so that they reach the mid bank's
read-merge-write pipe only in cycles that no direct level-1 request uses.

Coalescer
~~~~~~~~~

An entry holds a word address, a bound for each half and a two-bit mask of the widened halves. A
level-0 primitive inserts at most two words into each mid bank, one insert for each word, so two
tiles of one word make a single insert with both halves in its mask. In every slot with inserts,
insert 0 is offered the lowest free entry and insert 1 the highest free entry. These are the spare
entries of the slot, and both are written whether or not their inserts hit. An insert merges into
the live entry of its word if there is one, and otherwise takes its spare entry, which then becomes
the youngest. Of two new entries in one slot, insert 1's is the younger.

A direct level-1 request takes the entry of its own word in the same cycle, and the entry's halves
are merged with the direct widening before the mid-bank request register, so the record includes
every earlier propagated widening. In every cycle in which its own mid bank has no direct request
and no clear issues, each coalescer drains its oldest live entry into the mid bank as a request of
its own, with no record. The age order is kept in a triangular age matrix of 78 bits. An insert
whose word matches the entry draining in the same slot takes a new entry, and the drained entry is
free only after the edge. A clear frees every entry in the slot where it issues. Reset leaves all
13 entries free, with the free count at 13 and the age matrix cleared.

Reservation
~~~~~~~~~~~

Room is reserved before acceptance, so no accepted primitive ever waits for an entry. Each
coalescer keeps a registered count of its free entries after every edge. ``prim_ready`` is itself a
register. It is loaded at every edge from the free counts of the cycle before, together with the
record credit and the split rule, and it can be high only if each count was at least five, that is,
if each coalescer then held at most eight live entries. In the cycle where ``prim_ready`` is high,
more entries may already be live.

Release 1.1 had 16 entries and required eight of them free, which is the same occupancy, so
``prim_ready`` falls exactly as before. When the depth was changed, every testbench run gave the
same refused cycles and the same records in the same cycles on both designs, by a digest of the port
trace of every run.

The depth follows from the threshold. The free count that a primitive's acceptance is decided on
does not yet show the inserts of three earlier primitives, those in the stage-1 register, in the
ingress register and on the port. A level-0 slot inserts at most two words into a coalescer, and
because it carries neither a direct request nor a clear, the oldest live entry drains in the same
slot. Each of the three therefore adds at most one live entry to a coalescer that holds any (an
empty one reaches two), which leaves at most 11 before the new primitive's own slot. That slot
writes both spare entries, and the entry that drains in it is free only after the edge, so it needs
two free entries besides the 11 live ones. The least depth is 8 + 3 + 2 = 13, and at most 12
entries are live after any edge. A stream of level-0 primitives with two new words each, accepted
at every edge from empty, reaches exactly this case.

Other slots never raise the count. A direct level-1 request takes the entry of its own word and
inserts nothing. A split level-1 primitive holds stage 1 for a second direct slot, and the
primitive behind it waits one cycle in its own register, so the delay adds a slot without inserts.
Configuration packets and empty primitives give idle slots, which drain, and a clear frees every
entry. With a threshold of nine live entries the same sum gives 14, and 12 entries would need a
threshold of seven, which stalls the port earlier than release 1.1. The bound has no margin: one
more register between the free count and ``prim_ready`` would leave four inserts unseen and need 14
entries.

The RTL asserts in every cycle that each coalescer has a free entry for each insert of the slot,
and the occupancy proof (Occupancy proof) shows the same, and at most 12 live entries after every
edge, for every input sequence.

Egress
------

The output stage at the east edge has an output register, which drives ``rec_valid`` and
``rec_data``, and a skid register behind it, each four lanes wide. The live ``rec_ready`` drives only
the load enables of these two registers, and is registered once before any other logic. The
decision to write a record set into the record buffer comes from registered state alone.

The record buffer is four ``fakeregfile_128x64`` macros, one per record lane, with shared pointers
and one clock gate. It holds one record set per row, and the two columns of a split primitive are
joined into one set, one row. The returns of the first column wait one cycle in hold registers,
which exist for lanes 1 and 3 only, because the held first column of a two-column level-1 primitive
is always odd. Once the buffer or the skid register holds anything, later sets queue behind them,
and the read side refills the skid register so that one set leaves per cycle. The read side is the
macro's held read data, or the bypass register, and serves as a third stage behind the skid
register.

A set that arrives while the skid register or the read side holds a set, with no row in the buffer
and room on the read side, goes to the bypass register, four lanes wide, in place of a row. The read
side takes it at the next edge, one edge before a row written at that edge could be read, so the
output register never stands empty while a set is due. A source flag, set by a bypass write and
cleared by a buffer read, tells the read side which of the two it holds. The bypass register is
written only where the read side has room, so a word kept behind a full skid register is never
overwritten, and a bypass write and a buffer read never fall on one edge (RTL assertion).

``prim_ready`` counts every accepted primitive that may still produce a record set, from the
stage-1 register to the record lanes, and stays high while the sets held and in flight fit in
130 places: 128 rows, the skid register and the output register. A primitive found empty or outside
the region leaves the count one cycle after stage 1.

Depth direction in records
~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 2.1 each record carries in bit 30 the depth direction that chose its far bound. A
packet takes the ingress stage's direction register into its slot as it leaves the ingress register,
into the stage-1 register or, behind a split primitive, into the waiting register. The direction
register holds the direction of the last direction packet accepted since reset, and 0 (less) if
there was none. The direction then travels in the slot and the lane tag pipe with the primitive, so
a configuration packet that follows the primitive never reaches its records. Each lane's return
register takes the tag's direction on the same edge as the far bound that the direction selected.
From there bit 30 is one more bit of the record. The hold register of a held first column keeps it
beside the held far bound, so both columns of a split primitive carry the same direction. The record
buffer stores it in bit 30 of the row, which release 2.0 wrote as zero, and the skid and output
registers load it with the rest of the record.

Nothing else changes on valid lanes. As in release 2.0, the return, skid and output registers load
on lanes without a record too, so bit 30 of a lane whose ``rec_valid`` is low follows the idle
slots' direction, where release 2.0 held it low. Release 2.0 ties bit 30 low, and its constant
output register bits are absent from its netlist.

The change adds one return register per lane, two hold registers and one skid and one output
register bit per lane, 14 flops in the RTL. Every lane's tag carries the same direction, so
synthesis merges the four return registers into one and the two hold registers into one, and the
netlist gains 10 flops. The record buffer's bit-30 write data and the four ``rec_data`` bits that
release 2.0 ties low are connected to the new logic.

Configuration, clear and reset
------------------------------

The origin and the depth direction are registers at the ingress stage and travel with each
primitive, so a configuration packet needs no drain. A bank clear travels through the pipeline as a
slot of its own. In the slot where it issues, it empties the coalescers and the coarse store, and it
reaches every bank with the clear epoch described above. Nothing stalls.

``rst_n`` is synchronous and active low. It is registered once at the west edge, and every unit
registers that copy once more as its own local reset. ``prim_ready`` is reset from the first stage,
one cycle before the logic behind the port. The macros are never swept, since a word is ignored
until it is written after reset or after a clear. The cycle-by-cycle sequence is in the interface
specification (Interface, Reset).

Clocks, clock gates and scan
----------------------------

====== ============= ========= =============================
Mode   SDC clock     Period    Case analysis
====== ============= ========= =============================
func   ``clk``       888 ps    ``scan_en`` = 0
shift  ``scan_clk``  5 ns      ``rst_n`` = 1, ``scan_en`` free
====== ============= ========= =============================

Both clocks are defined on port ``clk``. The uncertainty is 28 ps for setup and 8 ps for hold in both
modes. The shift mode leaves ``scan_en`` free, so its own net, the scan-in paths and the capture
paths are timed there, and hold is repaired with ``scan_en`` free.

The clock tree is built after placement. Each bank's gate is placed at the centre of its registers,
and the tree builder balances the levels of the gated branches against the ungated registers with
SLVT buffers, each leaf buffer taking up to 20 registers within 60 um. The registers that the
clustering leaves over in a bank share one last leaf, so a leaf whose registers span more than
60 um is split at its widest gap, with a buffer of the same size for each part. The gates are given
the SLVT master of size 3 before the tree is built, since a gated branch is the deepest path of the
tree. A buffer beside the ``clk`` pin drives the roots of both trees, so the driving cell at the
port sees one input. On the routed and extracted design of run ``13_release_2_0`` at SS, the last
register is clocked 273 ps after the edge, 57 ps after the earliest, and the port registers lie
within 21 ps, with 876 hold buffers in the block (1,048 in release 1.1's run ``11_slvt_gates``).

There are 19 clock gates: one per bank and one for the record buffer. An ICGx1 cannot drive two
25 fF macro clock pins, so each macro's ``rclk`` and ``wclk`` hang on one BUFx12f buffer on the gated
branch, one stage ahead of the leaf buffers of the bank's registers. The macro is then clocked about
one leaf stage before the registers that drive it, which covers the macro's 50 ps input hold without
delay cells on its 144 input pins.

Every flop is mapped to ``DFFHQNx1_ASAP7_75t_R`` and swapped for ``SDFHx1_ASAP7_75t_R``, which has
only an inverted output, so the chains invert. No flop has an asynchronous reset. The 16 chains are
balanced within one flop (832 or 833 flops each in run ``04_flow_repairs``, 833 or 834 for the
13,340 flops of release 1.1, 801 or 802 for the 12,822 flops of the 13-entry coalescers) and stitched by placement between ``scan_in[i]`` and
``scan_out[i]``. Once the tree is built, each chain is stitched again over the same flops in the
order of their leaf clock nets, so that about 92% of the links join two flops on one leaf and need
no hold repair. The scan ports are declared in the RTL, with ``scan_out`` tied low there. Release
2.1's ECO stitches each of its ten new flops into the chain in front of the register whose clock
leaf it joins, so its chains hold 801 to 809 flops, and its own scan checks allow that spread (one
flop, and the ten new flops).

Size
----

The first synthesis gave 62,251 cells and 13,315 flops, against the 50,000 cells of the plan. The
cells are dominated by the 18 banks (about 31,000 generic cells in the fine banks, from their 2,176
valid flops, pipeline and forwarding registers and comparators) and the two coalescers (about
24,500), neither of which depends on the number of update lanes. The lanes, issue stage and egress
together are about 5,200 cells. Two lanes would save little of that and halve the sustained rate, so
the design keeps four lanes. The synthesized count after the issue-stage change of run
``02_issue_from_flops`` is 64,342 cells, 1.29 times the plan and inside the 1.5 times that the
size check allows. Synthesis of the frozen RTL gives 64,364 cells and 13,317 flops, and of the RTL
with the two changes made after the freeze 63,787 cells and 13,340 flops.

With 13 coalescer entries in place of 16, synthesis gives 61,246 cells and 12,822 flops, and
8,421.1 um2 of standard cells against 8,780.0 um2. A coalescer synthesized alone by the same recipe
has 8,327 cells and 1,018 flops (1,071.3 um2), against 10,221 cells and 1,277 flops (1,315.2 um2)
at 16 entries. The two coalescers are therefore about 27% of the synthesized cells, against 32%
before. Flat synthesis shares logic between them and the issue stage, so the whole design shrinks by
2,541 cells, fewer than the 3,788 of the coalescers alone.

Floorplan
---------

The core is a rectangle 1.5 times wider than tall. For the trial runs it was sized as (macro area +
cell area x 1.16) / 0.53, where 1.16 allowed for the growth of scan, clock tree and repair on this
kit: with 6,086 um2 of macros (20 x 280.9 and 2 x 234.1) and 9,790 um2 of cells after the scan swap,
a core of 222.372 x 148.230 um (runs ``02_issue_from_flops`` to ``04_flow_repairs``). At RTL freeze
the outline is fixed from the routed run ``04_flow_repairs``: its 10,724.7 um2 of cells and taps
(fill left out) and the 6,086.1 um2 of macros at 53% give 31,772 um2 of core. The die, which is
the block's outline in its abstract, is exactly 1.5 times wider than tall at 223.560 x 149.040 um
(33,319.4 um2), and the core inside its 2.16 um margin is 219.240 x 144.720 um (31,728.4 um2, 536
rows of 4,060 sites). That outline is release 1.1's.

For the 13-entry coalescers the outline is derived again in the same way. Release 1.1 grew from
8,780.0 um2 of synthesized standard cells to 10,329.2 um2 of routed cells and taps, a factor of
1.176. Applied to the 8,421.1 um2 of the new synthesis, it gives 9,906.9 um2, which with the
6,086.1 um2 of macros needs 30,175.5 um2 of core at 53%. With the die exactly 1.5 times wider than
tall and the core on the row and site grid inside the 2.16 um margin, the row count is even and the
site count is 7.5 times the rows plus 40. The nearest such core has 522 rows of 3,955 sites,
213.570 x 140.940 um (30,100.5 um2), and the die is 217.890 x 145.260 um (31,650.7 um2).

The macros stand in a north row and a south row against the core's edges, each 8.36 x 33.6 um (mid
banks 8.36 x 28.0) with all pins on one long edge on M4. A lane's four fine banks face each other in
pairs across a 14 um vertical channel, MY west of the channel and R0 east of it, so that both
columns' pins open into it. Both mid banks share one column between lanes 1 and 2, beside the
propagation unit. The record buffer's four macros stand at the east end. Columns that do not face
each other stand 2 um apart.

============ ===================================================================================
Columns      West to east, north row over south row
============ ===================================================================================
lane 0       F0 / F2 (MY), channel, F1 / F3 (R0)
lane 1       F4 / F6 (MY), channel, F5 / F7 (R0)
mid banks    M0 / M1 (MY), channel
lane 2       F8 / F10 (MY), channel, F9 / F11 (R0)
lane 3       F12 / F14 (MY), channel, F13 / F15 (R0)
egress       R0 / R2 (MY), channel, R1 / R3 (R0)
============ ===================================================================================

The macro field is 10 x 8.36 + 8.36 + 6 x 14 + 4 x 2 = 184.0 um wide, which leaves a 14.8 um strip
at each end of the 213.6 um core (17.6 um in release 1.1's): ingress, level select and issue on the west, the output and skid
registers on the east. The primitive bus and ``rst_n`` enter on the west edge in the setup unit's
bit order, the record lanes leave on the east edge in the list writer's bit order (both in the
pin-order files of the constraints), the scan pins are on the south edge and ``clk`` is at the centre
of the north edge.

Signals route on M1 to M7. The grid has M1 and M2 rails, M5 straps over the core and over every macro
(joining its M4 supply pins), M6 and M7 straps, and M8 and M9 straps. The M9 straps are the block's
supply pins, where it joins the chip's grid.

Budgets
-------

Area
~~~~

The plan estimated 12,500 scan flops at 0.36 um2 (the 2,176 valid flops and the 32 coalescer
entries included), 25,000 to 35,000 other cells and 20 x 281 + 2 x 234 = 6,090 um2 of macros, which
gave about 14,000 um2 of cells after the 8 to 24% growth of scan, clock tree and repair, and a core
of about 26,500 um2 at 53%. The measured figures replace these as they arrive.

================================== ====================== ===================================
Figure                             Value                  Source
================================== ====================== ===================================
macros                             6,086 um2              macro views
cells after the scan swap          9,790 um2              run ``02_issue_from_flops``
cells and taps after placement     10,089 um2             run ``02_issue_from_flops``
core planned from these            32,910 um2             (6,086 + 9,790 x 1.16) / 0.53
core outline of the trial runs     222.4 x 148.2 um       runs ``02_issue_from_flops`` to 04
cells and taps, routed             10,724.7 um2           run ``04_flow_repairs``
core fixed at RTL freeze           219.240 x 144.720 um   (6,086.1 + 10,724.7) / 0.53
die                                223.560 x 149.040 um   1.5:1, 33,319.4 um2
cells after synthesis, frozen RTL  8,819 um2              synthesis, macros left out
cells after synthesis, changed RTL 8,780 um2              synthesis, macros left out
cells and taps, routed             10,329.2 um2           run ``11_slvt_gates`` (release 1.1)
cells after synthesis, 13 entries  8,421 um2              synthesis, macros left out
cells and taps, routed, expected   9,906.9 um2            8,421.1 x 10,329.2 / 8,780.0
core for 13 entries                213.570 x 140.940 um   (6,086.1 + 9,906.9) / 0.53 on the grid
die for 13 entries                 217.890 x 145.260 um   1.5:1, 31,650.7 um2
================================== ====================== ===================================

Timing
~~~~~~

All stages are budgeted at SS, 0.63 V, 100 C, with 5% derates on cells and nets and 10% on the
macros, whose views are typical only: on their delays and on their setup and hold checks, so that
the views' 50 ps checks count as 55 ps. Of the 888 ps period, 28 ps is setup uncertainty, which leaves
860 ps. Release 2.1 and earlier ran at 941 ps with 913 ps left, so every stage below lost 53 ps.

================================ ============================================================
Path                             Budget
================================ ============================================================
macro read to read data register 240 ps of the macro (218 ps plus 10%), no logic
merge to macro write port        860 - 55 (macro setup with derate) - about 50 (early macro
                                 clock) = about 755 ps for forwarding select, two 16-bit
                                 compares and a select
lane request to macro            860 - 55 - 50 = about 755 ps of wire, up to 60 um (fine) or
                                 110 um (mid)
issue to lane, lane to egress    one register stage each, up to 170 um
primitive bus to ingress         860 - 420 = 440 ps, one register and no logic, except the
                                 packet-kind decode into ``prim_ready``
``prim_ready``                   860 - 380 = 480 ps from the register to the port
record lanes                     860 - 470 = 390 ps from the output register to the port
``rec_ready``                    860 - 430 = 430 ps into the output and skid load enables
================================ ============================================================

Port budgets count from the mean clock arrival at the registers. Minimum port delays are 0.

Power and drop
~~~~~~~~~~~~~~

For the drop analysis each ``fakeregfile_128x64`` takes 1.5 mW and each ``fakeregfile_64x64``
0.8 mW at full rate, so the macros take 20 x 1.5 + 2 x 0.8 = 31.6 mW. With 20 to 40 mW of logic the
block draws up to about 100 mA at 0.7 V. The drop limit is 2%, 14 mV, on each of VDD and VSS, fed
from the block's M9 pins. These figures rest on the typical-only macro model and are estimates.

Threshold voltage
~~~~~~~~~~~~~~~~~

Flops are RVT, other logic RVT and LVT, and SLVT only where timing needs it, on at most 35% of the
cells. The clock buffers are SLVT, since with RVT the tree took 453 ps to the last register at SS
and with LVT 375 ps, against 313 ps in SLVT (run ``06_clock_tree``). They are about 840 cells. The placed design of run ``02_issue_from_flops`` has 10.9% SLVT.

RTL freeze
----------

The RTL is frozen as it stands in run ``04_flow_repairs``, the first run taken through routing, GDS
and the whole sign-off run in both modes. From here on an RTL change needs a reason from a report, a
review or a failing test, and the change and its reason are recorded beside the run that shows them.
The outline above is frozen with it.

Runs ``03_first_full_pass`` and ``04_flow_repairs`` called for no RTL change: both met setup and
hold after repair, and every miss of run 03 had its cause in the flow. The thinnest setup margins
lie on the level selector's slot register, which drives 37 loads into the coarse store's update,
and on a coalescer's path from its entry mask to its age matrix; those are the places for a change
should a later report give the reason.

Two RTL changes were made after the freeze and before release 1.0. The stage-1
register was built in two copies (Pipeline), because its fan-out into the coarse store was the worst
setup path of run ``04_flow_repairs``. The hold registers of lanes 0 and 2 in the egress were
removed (Egress), because they were never valid and so served no function. Neither change alters
what the ports carry on any edge, except ``rec_data`` on lanes whose ``rec_valid`` is low. The
coalescer's path from its entry mask to its age matrix is left as it was. The synthesized netlist of
the changed RTL has 23 flops more than that of the frozen RTL. The propagation copy adds 62, and the
lanes and the mid banks now take their clear from different copies, which adds one more, while the
egress has 40 fewer. The outline stays as frozen. Later releases changed the RTL for their own
reasons, each given in its run record: the direction bit of release 2.1, the coarse store and lane
return of release 3.0, and the egress bypass register of release 3.1.

Model checking
--------------

The ordering of the propagation unit and the mid-bank pipe is checked with two Murphi models in
``model/``, run by ``make model`` outside CI with rumur 2025.02.02 on four threads. Each model is one
mid bank of two words and two halves with a coalescer of two entries, the smallest size at which a
drain, a direct request, an insert and a forward can meet on one word.

============================ ===================================================================
Model                        Contents
============================ ===================================================================
``prop_messages.m``          issue slots with the coalescer, the bank port, the bank read, the
                             merge and the macro write as separate steps with no timing between
                             them, one read and one write in flight
``prop_pipeline.m``          the coalescer and the mid bank edge by edge: request register, read
                             with the valid flop and the epoch at t+1, read data at t+2, merge
                             and masked write at t+3, two forwarding entries, the valid flops,
                             the 3-bit epoch and the bank's clock-gate enable
============================ ===================================================================

In every edge of the pipeline model the issue stage offers one of these slots: idle, a bank clear, a
direct request to one word with mask 01, 10 or 11, or a level-0 slot with one insert (mask 01, 10 or
11) or two inserts. Two inserts into one mid bank are always the odd half of one word and the even
half of the next, the only two-word shape that the mapping gives. A level-0 slot is offered only
when its new entries fit in the entries that are free before the edge. Every sequence that a sound
reservation rule admits is among these, so the model checks the ordering for the reservation rule
above without modelling ``prim_ready``. The reservation arithmetic itself is proven by the occupancy
proof below and exercised by the testbench (``+test=coalescer``).

A bound half is abstracted to one of three values: it holds one tracked widening, it does not, or it
is undefined (the data of a same-address read and write). The unit never branches on a bound, so
a lost, misplaced or stale widening shows in the run where that widening is the tracked one, and the
model checker tries every widening in that role. The tracked widening is issued again once no copy
of it is left anywhere. Depth values of 0 to 2, and of 0 to 1, were tried first and ran past ten
minutes at more than 97 million states.

=============================== ===============================================================
Property                        Rule
=============================== ===============================================================
record                          the merged halves of every direct request equal a golden copy
                                of its tiles taken at its issue slot, which holds every earlier
                                widening since the last clear and none from before it
no lost widening                whenever the coalescer and the pipe are empty, every valid word
                                equals the golden copy and every invalid word is empty there
drain                           from every state, five idle slots empty the coalescer and the
                                pipe (two entries and three stages), and the bank then equals the golden
                                copy (the message model delivers every message instead)
unexpected message              an insert into a full coalescer, a bank request without a half,
                                a write from an epoch that the bank never had, or a clear that
                                reaches a bank whose clock is stopped is an error
=============================== ===============================================================

The drain property is checked by a rule that runs the idle slots, asserts, and restores the state,
so it adds no states. It stands for a liveness check, which rumur also offers but which took longer
than the model itself.

Results
~~~~~~~

A reverted model is the same file with the constants named below changed by ``make model``. The
figures are from one run of ``make model`` (build folder ``build/model``) on four threads, with other
jobs running on the same machine. Every run finished inside its five-minute limit.

============================== ============================ ==========================================
Run                            Constants                    Result
============================== ============================ ==========================================
``messages``                   as written                   no error, 3,613,122 states, 42 s
``pipeline``                   as written                   no error, 6,464,007 states, 215 s
``pipeline_one_bit_epoch``     ``EPOCHS=2``                 no error, 6,463,773 states, 209 s
``pipeline_load_on_write``     ``LOAD_ALWAYS=0``            no error, 6,386,505 states, 213 s
============================== ============================ ==========================================

Each model was then run once with each decision of the later review of the bank reverted, and each
run must fail.

================================ ============================ ==========================================
Decision reverted                Constants                    Property that fails
================================ ============================ ==========================================
1, forwarding by half mask       ``HALF_FORWARD=1``           messages: record; pipeline: no lost
                                                              widening
2, one-bit epoch, entries never  ``EPOCHS=2 EXPIRY=0``        messages: no lost widening; pipeline:
expire                                                        record
3, entries matched against the   ``MATCH_REQUEST_EPOCH=0``    record in both
bank's epoch
4, clear not in the clock-gate   ``GATE_CLEAR=0``             messages: unexpected message (a clear at a
enable                                                        stopped bank); pipeline: no lost widening
entries never expire, 3-bit      ``EXPIRY=0``                 pipeline: record, after eight clears on an idle bank (89 s)
epoch
================================ ============================ ==========================================

The four reverted decisions fail within 2 s each, at the first error found.

Cases
~~~~~

Each reverted model fails within a few slots. The cases below are traces of the pipeline model, one
per decision. With four threads the trace found can differ from run to run. Edges are
issue edges, so a bank request issued at edge s reads at s+1, has its read data at s+2 and is merged
and written at s+3. Word w starts invalid, A carries the tracked widening and every request widens
half 0 unless stated.

Forwarding by half mask (decision 1):

====== ===========================================================================================
Edge   Event
====== ===========================================================================================
0      request A to w
1      request B to w
2      a level-0 insert into half 1 of w
3      A writes both halves, since its word was invalid, and sets the valid flop; the entry drains
       as request C to half 1 of w
4      B writes half 0 only, its base being A's entry; C reads w on the same edge and gets
       undefined data
6      C merges with entry 2 (B) alone, since edge 2 sent no request; a half-mask entry gives half
       0, half 1 comes from the undefined read data and is written back
====== ===========================================================================================

With whole-word entries B's entry also carries A's half 1, and C is correct. The message model finds
the same failure with a drained entry followed by two direct requests.

One-bit epoch without expiry (decision 2):

====== ===========================================================================================
Edge   Event
====== ===========================================================================================
0      request A to w
1, 2   two clears; the bank's epoch goes to 1 at edge 2 and back to 0 at edge 3
3      A's write is dropped, its epoch 0 against the bank's 1, and its entry stays; request B to w
6      B, with epoch 0, matches A's entry, and B's record holds a widening that the clears removed
====== ===========================================================================================

With a 3-bit epoch but no expiry the model fails the same way after eight clears on an idle bank.

Entries matched against the bank's epoch (decision 3):

====== ===========================================================================================
Edge   Event
====== ===========================================================================================
0, 1   requests A and B to w
2      clear
3      A writes, since the bank's epoch is still 0 before this edge; the bank takes the clear
4      B merges with epoch 0 while the bank is at 1, so A's entry does not match; B read an
       invalid word at edge 2, and its record lacks A
====== ===========================================================================================

Clear not in the clock-gate enable (decision 4):

====== ===========================================================================================
Edge   Event
====== ===========================================================================================
0      request A to w
1 to 4 idle slots
3      A writes and sets the valid flop
5      A's entry expires, so nothing is left in flight; clear
6      the gate stays closed, so the valid flops and the epoch keep their values
====== ===========================================================================================

After the pipe drains, w is still valid with A's widening while every tile should be empty. The
message model reports the clear at a stopped bank as an unexpected message.

Each case is a directed sequence of the ``model_cases`` run, in acceptance order with the same
distances (Verification, Cases from the model check).

Findings beside the decisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model also passes with a one-bit epoch as long as entries expire. A request is tagged at t+1 and
its write is decided before edge t+3, and only a clear in slot t+1 advances the epoch in between. A
clear in slot t+2 is taken at edge t+3, where the reset of the valid flops wins over the set.
Forwarding uses only the entries of the two previous requests, with at most one clear between them.
The three bits are margin.

Loading a forwarding entry whose write the clear suppressed is not needed either (the model passes
with ``LOAD_ALWAYS=0``). A write is suppressed only when a clear issued right after its request, and
every later request then carries the new epoch. The RTL loads the entry all the same.

Decisions taken in the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Where the microarchitecture leaves a choice open, the models take these, and the RTL was read to
match them (the bank's epoch, write and forwarding logic and the coalescer's insert rule, not
verified in full):

* An insert whose word matches the entry that drains in the same slot takes a new entry, and the
  drained entry is free only after the edge.
* A coalescer entry keeps an explicit mask of its widened halves, so a widening by the empty pair
  still counts as a widened half.
* The valid flop is sampled before any set or reset at the read edge, and the request takes the
  epoch that the bank had before that edge.
* A same-address read and write on one edge makes the whole read word undefined, and only a write
  that is performed counts. A word whose valid flop is clear holds undefined data.
* The base is invalid, and both halves are written, only when no entry matches and the sampled valid
  flop is clear. A half-mask entry, in the reverted model, carries its write mask.
* The coalescer keeps its entries in age order, which stands for the age matrix of the RTL.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* The second mid bank, the fine banks, the coarse store, the lanes, the egress and reset. A fine bank
  is the same pipe without a coalescer, which the direct requests of the model exercise.
* The full sizes of 64 words and 13 entries, and the reservation rule, which the occupancy proof
  covers.
* Depth values and their comparisons, which the abstraction replaces.
* Two inserts into one word in one slot, which the mapping never produces.
* In the message model, timing: it lets at most one clear pass a request between its read and its
  write, as the pipe does, and holds one read and one write in flight.

Occupancy proof
---------------

The reservation is proven with SymbiYosys (``formal/``, run by ``make prove`` in CI) on the real RTL of
the reset stage, the ingress, the level selector, the issue stage and the propagation unit, wired as
in the top. ``rst_n``, ``prim_valid``, ``prim_data`` and the record credit's return ``set_done`` are
free inputs. A free ``set_done`` allows any behaviour of the egress, and since the credit can only
hold ``prim_ready`` low, every behaviour of the real egress is among those covered. Every proof
starts from the state after three cycles of reset, with every register that has no reset free, and
``rst_n`` is free from then on, so resets in traffic are covered.

============================================= ================================================
Property, in each coalescer                   Meaning
============================================= ================================================
``free_total >= inserts`` (RTL assertion)     no insert finds its coalescer full
at most 12 live entries                       after every edge
at most 11 live entries in a slot with        the highest entry is never the lowest free one
inserts
input rules of the coalescer (RTL assertions) no take with an insert, no empty mask, no clear
                                              with a take or an insert
============================================= ================================================

The system proof holds 34 assertions over 784 state bits and is proven by k-induction at depth 1
with helper invariants, each proven as well. The main one bounds the live entries plus the
primitives that may still insert (the stage-1 slot's inserts, the ingress or waiting register and an
open port) by 8 + 4 = 12. Two facts of the coalescer itself, that its free count equals its free
entries and that a coalescer with live entries has an oldest one, are assumed there and proven on
the coalescer alone, with its input rules assumed, in four smaller proofs of 182 to 186 state bits.
Each of those assumes only what an earlier one proves. The input rules that they assume are proven
by the system proof, and an idle slot meets them in every state, so they never exclude a state and
the two proofs together hold by induction over time. The whole set runs in about 12 seconds on
four solver processes.

A cover reaches 11 live entries with both inserts of the slot allocating, 15 cycles after reset, so
the bound is reached and 13 is the least depth for the threshold. ``make prove-fails`` runs the same
system as a bounded run of 20 cycles on two copies of the RTL, one with 12 entries and one that
admits nine live entries. Both end in a counterexample to the RTL's insert assertion, at 15 and 16
cycles.

The proof leaves out the lanes, the banks, the egress, the clock gates and scan, every bound and
record value, and the credit logic itself. It proves safety only: that ``prim_ready`` rises again
and that the coalescer drains are shown by the testbench and the Murphi models, not here.
