Interface
=========

The binning unit ``hbin`` has one clock, ``clk``, and one synchronous reset, ``rst_n``. Primitives and
configuration packets enter on the primitive bus at the west edge. Append records leave on four record
lanes at the east edge. Every transfer on both buses happens on a rising edge of ``clk`` at which valid
and ready are both high. All signals are active high unless the name ends in ``_n``.

Ports
-----

================ ===== ======= ==================================================================
Port             Dir   Width   Function
================ ===== ======= ==================================================================
``clk``          in    1       clock, 888 ps in functional mode, 5 ns in scan shift
``rst_n``        in    1       synchronous reset, active low
``prim_valid``   in    1       a packet is offered on ``prim_data``
``prim_data``    in    128     primitive or configuration packet
``prim_ready``   out   1       the block accepts a packet at the next rising edge
``rec_valid``    out   4       lane k holds a record on ``rec_data[64k+63:64k]``
``rec_data``     out   256     four 64-bit append records
``rec_ready``    in    1       the tile-list writer takes every valid lane at this edge
``scan_en``      in    1       scan shift enable, 0 in functional mode
``scan_in``      in    16      scan chain inputs
``scan_out``     out   16      scan chain outputs, tied low in the RTL
================ ===== ======= ==================================================================

``prim_ready`` and ``rec_valid`` come straight from registers. ``prim_ready`` does not depend on
``prim_valid``. The scan ports are inactive in functional mode and are stitched after synthesis.

Packets
-------

Bits 127:126 of ``prim_data`` give the kind.

===== ================================================================
Kind  Meaning
===== ================================================================
0     primitive
1     configuration packet
2, 3  reserved, accepted and ignored
===== ================================================================

Primitive
~~~~~~~~~

=========== ======= ===================================================================
Bits        Field   Meaning
=========== ======= ===================================================================
15:0        x0      left edge of the screen bounding box, pixels, unsigned
31:16       y0      top edge
47:32       x1      right edge, inclusive
63:48       y1      bottom edge, inclusive
79:64       z_min   nearest depth of the primitive
95:80       z_max   farthest depth of the primitive
119:96      id      primitive id, copied into every record
125:120     -       ignored
127:126     kind    0
=========== ======= ===================================================================

Depths are unsigned 16-bit values. ``z_min`` greater than ``z_max`` is allowed and is widened like
any other pair.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

============ ======= ==================================================================
Bits         Field   Meaning
============ ======= ==================================================================
15:0         op_x    origin x (set origin)
31:16        op_y    origin y (set origin)
0            dir     depth direction (set depth direction)
123:120      opcode  0 set origin, 1 set depth direction, 2 bank clear, others ignored
127:126      kind    1
============ ======= ==================================================================

Bits not listed are ignored. A configuration packet applies to every primitive accepted after it and
to none accepted before it, and never stalls the bus.

After reset the origin is (0, 0), the depth direction is 0 (less) and every tile bound is empty.

Records
-------

========= ========= ======================================================================
Bits      Field     Meaning
========= ========= ======================================================================
15:0      far       far bound of the tile after the update
21:16     tx        tile column at the record's level
27:22     ty        tile row at the record's level
29:28     level     0 to 3
30        dir       depth direction that chose ``far`` (from release 2.1)
39:31     -         zero
63:40     id        primitive id
========= ========= ======================================================================

At levels 1 and 2 the unused upper bits of ``tx`` and ``ty`` are zero. At level 3 both are zero.

Bit 30 is the depth direction in force for the record's primitive, the one that chose its far bound
(see Far bound). A tile-list writer can therefore merge far bounds from records alone, without
following the configuration packets. Release 2.0 drives bit 30 low in every record.

Binning
-------

Tiles and levels
~~~~~~~~~~~~~~~~

The block owns a region of 2048 x 2048 pixels whose top left corner is the origin.

======= ========= ================= ============================
Level   Tile      Tiles in region   Tile coordinates
======= ========= ================= ============================
0       32 px     64 x 64           ``tx = lx >> 5``
1       128 px    16 x 16           ``tx = lx >> 7``
2       512 px    4 x 4             ``tx = lx >> 9``
3       region    1                 0
======= ========= ================= ============================

A tile bound is a pair (``z_min``, ``z_max``). An empty bound is (0xFFFF, 0x0000). Widening a bound by
a primitive gives (min of the two ``z_min``, max of the two ``z_max``). An empty bound widened by a
primitive takes the primitive's pair.

Placement of a primitive
~~~~~~~~~~~~~~~~~~~~~~~~

1. A box with ``x1 < x0`` or ``y1 < y0`` is empty. It produces no update and no record.
2. The box is made region-local by subtracting the origin, as signed 17-bit values:
   ``lx0 = x0 - origin_x`` and so on.
3. A box with ``lx1 < 0``, ``ly1 < 0``, ``lx0 > 2047`` or ``ly0 > 2047`` lies outside the region.
   It produces no update and no record.
4. The box is clamped to 0 to 2047 on both axes.
5. The level is the finest of levels 0, 1 and 2 at which the clamped box covers at most two tile
   columns and at most two tile rows, else level 3.
6. Every tile that the clamped box covers at that level is widened by the primitive and produces one
   record. There are one, two or four such tiles.
7. Every tile that the clamped box covers at each coarser level is widened by the primitive too, and
   produces no record.

Record lanes
~~~~~~~~~~~~

The record of tile (ty, tx) leaves on lane ``k = {ty[0], tx[0]}`` at every level. The tiles of one
primitive all have different lanes. The records of one primitive form one record set, which is
presented in one cycle on its lanes, with ``rec_valid`` low on the other lanes. ``rec_data`` of a lane
whose ``rec_valid`` is low is undefined.

Far bound
~~~~~~~~~

The far bound is ``z_max`` of the widened tile when the depth direction in force for the primitive is
0 (less), and ``z_min`` when it is 1 (greater).

The widened tile includes this primitive's widening and every widening of every primitive accepted
before it, direct or propagated from a finer level, since the last bank clear or reset accepted
before it. Widenings of later primitives never appear in it.

Bank clear
~~~~~~~~~~

A bank clear empties every tile at every level. Primitives accepted after it see only the widenings
of primitives accepted after it. Records of primitives accepted before it are not changed and still
leave. A clear never stalls the bus, and clears may follow each other on consecutive edges.

Handshakes
----------

Primitive bus
~~~~~~~~~~~~~

A packet is accepted at a rising edge where ``prim_valid`` and ``prim_ready`` are both high. The block
accepts at most one packet per cycle. The sender may change or withdraw an offer at any edge at which
it is not accepted.

``prim_ready`` falls for one of these reasons only:

* reset, as given below;
* a two-column level-1 primitive, that is a level-1 footprint two tiles wide whose left ``tx`` is
  odd (see Latency), was accepted at the edge before, unless a reset dropped it;
* the coalescer of a mid-level bank lacks the free entries that the primitives in flight could need;
* the record buffer could not hold the records of every primitive accepted so far.

Record lanes
~~~~~~~~~~~~

A record set is presented with ``rec_valid`` high on its lanes and stays unchanged until an edge at
which ``rec_ready`` is high. At that edge every valid lane transfers. ``rec_ready`` may change on every
edge, and may be high while no lane is valid. Record sets leave in the order in which their
primitives were accepted.

With ``rec_ready`` low, the block holds 130 record sets: one in the output register, one in the skid
register and 128 in the record buffer. ``prim_ready`` stays high until the sets held and the
primitives in flight would fill that space. A set that transfers at edge t frees its place for the
``prim_ready`` loaded at edge t + 2. Primitives that produce no record need no space, but may hold
``prim_ready`` low for up to two cycles while they are in the first two stages.

Once the set at the head of the queue is due, that is once its transfer edge in the latency table
below has come, a set leaves at every edge at which ``rec_ready`` is high, except at edges r + 1 to
x + 1 of a reset. Back-pressure therefore delays the sets behind it only by the sets that it left
waiting, and each edge at which no new set falls due, as after a cycle without an accepted
primitive, removes one of them.

Latency
-------

Edges are counted from the acceptance edge, numbered 0.

================================================== ===================================
Case, with ``rec_ready`` high                      Transfer edge of every record
================================================== ===================================
any primitive, nominal                             8
two-column level-1 primitive                       9
primitive accepted at the edge after one of those  9, or 10 if it is two-column itself
================================================== ===================================

No record leaves later than edge 10 while ``rec_ready`` is high. Every bank, the coarse store
included, returns a merged bound to its lane four cycles after the lane's request register, so the
latency does not depend on the level or the bank.

A two-column level-1 primitive places two words in each mid-level bank. It is issued over two
cycles, one tile column each, and its records still leave as one set. ``prim_ready`` is low between
edges 1 and 2, so at most one primitive, accepted at edge 1, waits behind it. A level-1 footprint two
tiles wide at an even column places one word in each mid-level bank and leaves at the nominal edge 8.

Throughput is one primitive and four tile updates per cycle, less one cycle for each two-column
level-1 primitive and any cycle in which the coalescer lacks room.

Reset
-----

Let edge r be the first rising edge at which ``rst_n`` is sampled low, and edge x the first later edge
at which it is sampled high.

================= ============================================================================
Edge              What happens
================= ============================================================================
r                 the first reset stage captures ``rst_n``
r + 1             ``prim_ready`` goes low; a packet offered at this edge may still be accepted
r + 2             every register behind the ports is reset; ``rec_valid`` goes low
r + 2 to x + 1    ``prim_ready`` and ``rec_valid`` stay low
x + 1             the last reset edge of the logic; ``prim_ready`` rises
x + 2             the first edge at which a packet can be accepted
================= ============================================================================

Every packet accepted at or before edge r + 1 whose record set has not transferred by edge r + 2 is
dropped and produces no record. Record sets may still transfer at edges r + 1 and r + 2. After
reset the block is as described under Configuration packet, every tile is empty and no record of a
primitive accepted before reset appears. The bank memories are never swept: a word is ignored until
it is written after reset or after a clear.

Requests that meet on one resource
----------------------------------

The outcome of every case below is fixed. In every case the record of a primitive includes every
widening of every primitive accepted before it, and of no primitive accepted after it.

================================================ ===========================================================
Case                                             Outcome
================================================ ===========================================================
one tile, updated by two primitives at any       the later record includes the earlier widening; no stall
distance
the two tiles of one bank word (level 0, tx      each record includes every earlier widening of its own
and tx + 4; level 1, tx and tx + 1), at any      tile; the other tile of the word keeps its bound
distance
a level-0 primitive propagates into a level-1    the level-1 record includes the propagated widening
tile, and a later primitive updates that tile
directly
a coalescer entry drains while a direct          never in one cycle in one mid-level bank; a direct request
request arrives for that mid-level bank          takes the entry of its own word with it
bank clear with bank writes and coalescer        records of earlier primitives still include every earlier
entries in flight                                widening; later primitives start from empty tiles
two bank clears on consecutive edges             as one clear
configuration packet between two primitives      applies to the later one only
record buffer full                               ``prim_ready`` falls; no record is lost or reordered
record buffer empty, ``rec_ready`` toggling      records go to the output, skid or bypass register, in
every cycle                                      order
reserved kind or opcode                          accepted and ignored, no record
================================================ ===========================================================
