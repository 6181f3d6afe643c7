Verification
============

The block is verified at its ports by one self-checking testbench, ``hbin_tb``, against an untimed
reference model, ``hbin_ref``. The testbench instantiates ``hbin`` once as ``dut``, drives the primitive
bus and ``rec_ready``, and compares every record set that leaves the block with the set that the model
computed for the same packet. The testbench is written from the interface specification alone. It
reads no internal signal of the design.

Testbench
---------

The clock period is taken from the plusarg ``+period_ns`` (0.941 ns by default). ``make sim`` passes
the functional period of design.json, 0.888 ns. Inputs are driven on the falling edge of ``clk``
and the ports are sampled on the rising edge, so every transfer is seen exactly as the block sees
it. ``scan_en`` and ``scan_in`` are held at 0. Every run starts with
``rst_n`` low for six cycles, and its first packet is offered at the first edge at which the block can
accept it after reset.

A run is selected with ``+test=NAME`` and seeded with ``+seed=N`` (1 by default). Stimulus comes from
the testbench's own xorshift generator, so a run repeats exactly from its name and seed. A watchdog
ends a run after 40,000 edges. The last line of a run is ``BENCH PASS``, or ``BENCH FAIL`` after a
line per error (the first 25 are printed). A run also fails when it checked no record set.

Every accepted packet is applied to the model at its acceptance edge. A packet that produces records
is queued with its expected record set, its acceptance edge and its expected latency. A record set
that leaves is compared with the head of that queue. At the end of a run ``rec_ready`` is held high
and the offers stop. The queue must then empty within 1,000 cycles, and no record may appear in the
20 cycles after that.

Reference model
---------------

``hbin_ref`` is a class in the package ``hbin_ref_pkg``. It holds the origin, the depth direction and
one bound (``z_min``, ``z_max``) for every tile at every level, 64 x 64 entries per level of which
levels 1 to 3 use 16 x 16, 4 x 4 and 1. Its method ``apply`` takes one packet in acceptance order and
returns the record set of that packet, with its level and whether it is a two-column level-1
primitive, that is a level-1 footprint two tiles wide whose left ``tx`` is odd, which the block
issues over two cycles. It follows the placement steps of the interface specification (section Binning) literally:
empty box, origin subtraction, outside test, clamp, level selection, widening of every covered tile
at the record level and at every coarser level, and the far bound in the direction in force. A bank
clear empties every tile, and ``reset`` restores the state after reset. The model has no notion of
time, banks, coalescer or pipeline, so it states the outcome that every case of the section Requests
that meet on one resource requires.

The package also builds packets (``primitive_packet``, ``origin_packet``, ``direction_packet``,
``clear_packet``) and decodes record fields for the testbench.

Checks
------

================================ ==================================================================
Check                            Rule
================================ ==================================================================
record set                       the valid lanes and the records on them equal the model's set
order                            sets leave in acceptance order, none is missing, none is extra
hold                             ``rec_valid`` and the valid lanes of ``rec_data`` do not change
                                 while ``rec_ready`` is low
latency                          exact, as in the table below, for every set whose path was never
                                 held by ``rec_ready``
egress rate                      once the set at the head of the queue is due (its acceptance edge
                                 plus its latency in the table below), a set leaves at every edge
                                 at which ``rec_ready`` is high, except at edges r + 1 to x + 1 of
                                 a reset
bound after back-pressure        in the egress stall sequence of ``+test=two_column``, every set
                                 from the 40th primitive of the stream on, accepted after the
                                 stall and after idle edges, leaves within 10 cycles of its
                                 acceptance
two-column issue                 ``prim_ready`` is low at the second edge after a two-column
                                 level-1 primitive is accepted
reset                            as in the section Reset below
record buffer                    exactly 130 record sets are held with ``rec_ready`` low
distance                         in the directed runs, a packet meant to follow the one before at
                                 a given distance is accepted at that distance, where no reason
                                 of the section Handshakes allows ``prim_ready`` to fall
================================ ==================================================================

The latency of a set is its transfer edge minus its acceptance edge. A set is checked for its exact
latency when ``rec_ready`` was high at every edge from its acceptance to its transfer, and the set
queued ahead of it, if any, was checked in the same way. Once a set has been held, the sets behind it
may leave later, so they are checked for content and order and by the egress rate rule, which
lets a set wait only while ``rec_ready`` is low or no set is due.

==================================================================== =========
Set                                                                  Latency
==================================================================== =========
any other primitive                                                  8
two-column level-1 primitive                                         9
any other primitive accepted at the edge after a two-column one      9
two-column primitive accepted at the edge after a two-column one     10
==================================================================== =========

With r the first edge at which ``rst_n`` is sampled low and x the first later edge at which it is
sampled high, the testbench requires ``prim_ready`` low at every edge from r + 2 to x + 1 and high at
x + 2. Sets may transfer at r + 1 and r + 2 and are then checked as usual. At edge r + 2 the queue is
emptied and the model is reset, so any record presented after r + 2 that belongs to a packet accepted
at or before r + 1 fails as unexpected.

Clock gate check
~~~~~~~~~~~~~~~~

The clock gates of the banks do not show at the ports, so they are checked by a second top,
``hbin_gate_tb``, which instantiates ``hbin_tb`` as ``bench`` and reads the ports of each of the 18
banks and the enable of its ``clock_gate``. In every cycle after the first reset, a bank whose
``req_valid`` was low in that cycle and in the four before it, whose ``clear`` is low and whose local
reset is inactive must hold that enable low. The five cycles are the read, the read data register,
the merge and write, and the two cycles that a forwarding entry lives after its write. The local
reset is the bank's ``rst_sync_n`` one edge later. A violation is counted as an error of the bench,
so the run ends in ``BENCH FAIL`` whether or not assertions are compiled. The specification gives no
rule for the gate of the record buffer, which is not checked.

The check is not part of ``hbin_tb``. The bench check of the sign-off command fails a bench that
reads inside the design, and the mutant check builds the bench against the flattened design, in
which the banks' hierarchy does not exist. With the check placed in ``hbin_tb``, the bench check
failed and the mutant check could not build the bench.

Reset rule check
~~~~~~~~~~~~~~~~

The interface resets every register behind the ports at edge r + 2 (interface specification,
section Reset), and most of those registers do not show at the ports in the cycle that follows. The
same top therefore holds 154 registers with a synchronous reset to their reset value at every edge
at which their own unit sampled its local reset low: the valid flags, counters, pointers and
epochs of the ingress, level selector, issue stage, propagation unit, coalescers, lanes, banks and
egress, and ``prim_ready`` against the first reset stage, one edge earlier. Data registers without
a reset are not held. Each register is reported once, by name, as an error of the bench.

Workload
--------

The workload run is the sustained-rate measurement. ``rec_ready`` and ``prim_valid`` are high
throughout, and each packet is offered as soon as the one before it is accepted. The origin is set to
(320, 160) first. A cursor sweeps the region in a serpentine: it moves 6 to 18 pixels along the row
per primitive, and at either edge of the region it reverses and steps 80 pixels down, wrapping at the
bottom. Each primitive is placed in a tile near a point within 40 pixels of the cursor, so
consecutive primitives update neighbouring tiles and their level-1 propagation falls into the same few
coalescer entries, as in the raster order of a real scene. Depths follow a slow ramp with the
primitive count, with a span of up to 3,000 and about 1% of pairs reversed (``z_min`` above
``z_max``). There are 3,000 primitives and five configuration packets: the origin at the start,
the depth direction to 1 at primitive 600, a new origin (288, 224) at 1,200, a bank clear at 1,800
and the direction back to 0 at 2,400.

The footprint of each primitive is drawn from this mix. Boxes at levels 1 and 2 cover whole tile
columns, so that they never fit a finer level.

================================================ =========
Footprint                                        Share
================================================ =========
level 0, one tile                                40%
level 0, two tiles wide                          9%
level 0, two tiles tall                          9%
level 0, 2 x 2 tiles                             14%
level 1, one tile                                10%
level 1, two tiles tall                          3%
level 1, two tiles wide at an even column        4%
level 1, two tiles wide at an odd column         3%
level 2, one, two or four tiles                  5%
level 3                                          3%
================================================ =========

At seed 1 this gives 2,177 record sets at level 0, 597 at level 1 (80 of them two-column), 132 at
level 2 and 94 at level 3.

The run prints three figures and fails when any misses its goal.

======================== ============================================================ ==============
Figure                   Measure                                                      Goal
======================== ============================================================ ==============
``prims_per_cycle``      primitives accepted, divided by the edges from the first to  at least 0.9
                         the last acceptance of a primitive, both counted
``record_cycles``        largest latency of any record set of the run                 at most 10
``bank_spread_cycles``   largest minus smallest latency, over every bank, of the      0
                         records of primitives other than two-column level-1 ones,
                         not accepted at the edge after a two-column level-1 primitive
======================== ============================================================ ==============

Configuration packets count as cycles of the rate, not as primitives.

The bank of a record follows from its level and tile, with the mapping of the architecture: fine bank
``{ty[0], tx[0], ty[1], tx[1]}`` at level 0, mid bank ``ty[0]`` at level 1, and the coarse store at
levels 2 and 3. The nineteen banks are thus told apart at the record lanes without looking inside the
block. Every set of the workload is checked for its exact latency as well, so any other primitive
whose records leave at any edge other than 8 fails the run.

Runs
----

=================================== ======================================================================
Plusargs                            Stimulus and purpose
=================================== ======================================================================
``+test=workload``                  sustained workload above, with the three figures
``+test=random +seed=1`` (2, 3)     random packets around a moving spot (all levels, configuration,
                                    clears, malformed packets), random ``prim_valid`` with offers
                                    changed or withdrawn while refused, and random ``rec_ready``;
                                    then continuous offers with ``rec_ready`` low in 15% of the
                                    cycles, starting from an empty buffer; then ``rec_ready``
                                    toggling every cycle from an empty buffer; then three phases
                                    with ``rec_ready`` held low until ``prim_ready`` stays low for
                                    40 cycles (mixed primitives, two-column level-1 primitives
                                    only, and primitives mixed with empty boxes), each of which
                                    must hold exactly 130 sets and deliver all of them; then
                                    ``rec_ready`` low for 20 to 200 cycles and high or random for up
                                    to 80, ten times, under continuous offers
``+test=hazards``                   one tile, and the other half of its bank word (level 0: tx and
                                    tx + 4; level 1: tx and tx + 1), updated at distances 1 to 5,
                                    with idle cycles or with updates of another word of the same bank
                                    in between, first into invalid words and then into valid ones;
                                    then tile, other half, tile, other half at every pair of distances
                                    1 to 5; each case ends with probes of both tiles
``+test=two_column``                two-column level-1 primitives back to back, on the same and on
                                    overlapping words, one and two rows, followed by every other kind
                                    of packet, a run of 24, a footprint at the last odd column and
                                    one clamped to a single column at the region edge, and pairs at
                                    distances 1, 3, 4 and 5; then the egress stall sequence, four
                                    times: level-3 primitives at one per edge with ``rec_ready``
                                    high, one edge of ``rec_ready`` low 12 to 15 edges in, 160
                                    primitives with one idle edge now and then (never two in a
                                    row) from the 30th on, then two two-column primitives back to
                                    back (tile columns 3 and 4 of row 4, then columns 5 and 6 of
                                    rows 6 and 7) and six more primitives; every set from the 40th
                                    primitive of the stream on, accepted after two idle edges, must
                                    leave within 10 cycles
``+test=coalescer``                 level-0 primitives propagating into a level-1 tile, followed at
                                    distances 1 to 10 by a direct update of that tile or of the other
                                    half of its word; level-0 2 x 2 footprints across level-1 corners
                                    at odd and even columns, followed by the four level-1 tiles; on
                                    each mid bank, 200 packets alternating a level-1 tile with a
                                    level-0 footprint that adds two words to that bank, which drives
                                    the coalescer to its reservation limit while every accepted
                                    primitive keeps its exact latency; one level-1 tile widened
                                    twice by level-0 primitives in a loaded coalescer and then
                                    updated directly, the wider widening first and then second;
                                    one pair of words inserted 40 times between direct updates of
                                    other words, where the entries merge and every packet must be
                                    accepted at distance 1; a stream over both banks with wide
                                    depth pairs, a clear, and a stream of narrow pairs into other
                                    words, followed by probes of every level-1 tile; on each mid
                                    bank, 300 random level-0 footprints on three rows, mostly over
                                    two words, with level-1 updates and probes among them; 16
                                    passes in which the rows of one bank are swept from either side
                                    by footprints over one or two tiles, two to eight rows taking
                                    turns, so that every level-1 tile is widened once; the entry
                                    sequences below
``+test=clear_config``              a bank clear at distances 1 to 10 behind two updates of one tile at
                                    every level; a clear with propagated widenings in the coalescer;
                                    two clears on consecutive edges with writes in flight; clears
                                    after 60 idle cycles; 300 packets in which origin and direction
                                    changes fall between primitives on consecutive edges; one screen
                                    box sent around origin and direction changes
``+test=reset``                     24 resets of 1 to 7 cycles under continuous offers, entered
                                    while ``rec_ready`` is high, low (buffer filling), toggling or
                                    random, with two-column primitives, origin, direction and clear
                                    packets in the stream, and five of them in a stream that keeps
                                    the coalescers loaded; the reset table, the dropped sets and the
                                    acceptance at x + 2 are checked every time; then three resets
                                    of 1 to 3 cycles while mid bank 0 holds about twelve coalescer
                                    entries, with no clear between them, each followed by seven
                                    level-1 primitives, none two-column, that must be accepted on
                                    consecutive edges; then one-edge resets 0 to 5 idle cycles
                                    behind a level-0 2 x 2 footprint (four placements, which cover
                                    all 16 fine banks) or a level-1 2 x 2 footprint over both mid
                                    banks, each followed by an update of another word of those
                                    banks and probes of the footprint's tiles
``+test=malformed``                 reserved kinds, reserved opcodes with random operands, empty boxes,
                                    boxes outside the region on each side, boxes partly outside,
                                    ``z_min`` above ``z_max``, set bits 125:120 of a primitive, and
                                    ignored bits set in configuration packets, interleaved with
                                    primitives and probes of the corner tiles; boxes one pixel
                                    inside and outside each edge of the region; origin 0xFFFF
``+test=model_cases``               cases found by the model of the propagation unit (below)
=================================== ======================================================================

A probe is a primitive with the empty pair (``z_min`` 0xFFFF, ``z_max`` 0), which widens nothing.
Its record shows the bound of a tile as it stands. The directed runs probe each tile they exercised in
both depth directions, so that a lost widening of either ``z_min`` or ``z_max`` shows in a record even
where no later primitive would have revealed it. ``probe_mid_level`` probes every level-1 tile.

Cases from the model check
--------------------------

The Murphi model of one mid bank, its coalescer and its read-merge-write pipe is run by ``make
model``. Each counterexample that it produces, and each decision taken to remove one, becomes a
directed sequence in the ``model_cases`` run, written with the same packet helpers and checked by the
same scoreboard. The run holds these cases:

* a bank clear one to three edges behind two updates of one tile, at levels 0 and 1;
* two bank clears, and eight, on consecutive edges with a write in flight (eight clears bring a
  three-bit clear epoch back to its value);
* an update of an otherwise idle bank right after two clears;
* the other half of a word at distance 2, and the first tile again at distance 2, into invalid and
  then valid words of fine and mid banks;
* two updates of one tile of an invalid word on consecutive edges, one idle edge, then the other
  half of that word (level 0), or a propagated widening of the other half (level 1), which fails a
  forward that carries only the written half;
* an update, four idle cycles so that the bank's clock gate closes, a clear, and an update of the
  same tile, which fails where the clear is missing from the gate enable;
* a propagated widening, a clear, then a direct update of the same level-1 tile;
* a direct level-1 update that takes a coalescer entry carrying the other half of its word, at
  distances 1 to 4;
* a short alternating stream that fills the coalescer of mid bank 0, followed by probes of every
  level-1 tile.

Coalescer entry sequences
-------------------------

Some faults of a coalescer act at one entry position only, so the coalescer run also holds sequences
chosen from the allocation order of the RTL. A level-0 footprint over two level-1 words places its
left word, which carries the odd tile column, in the lowest free entry and its right word in the
highest. A footprint over one word takes the lowest free entry. Entries drain oldest first, one in
every slot without a direct update of that bank. Each sequence starts from a clear, so the
coalescer is empty, and runs once on each mid bank. Every footprint is wider in depth than the one
before it, no tile is widened twice, and every level-1 tile is probed in both directions at the end,
so a widening that is lost, lands in the wrong half or word, or appears twice shows in a record.

================================================================ ==========================================
Footprints, in order                                             Entry reached
================================================================ ==========================================
two over two new words, the next one in the second row, then a   second from the top, merged into from
probe of its tile in depth direction 1                           its other half and then taken
five over two new words, then the next one in the fifth row      fourth from the top, merged into from its
                                                                 other half
six over two new words, eight over one new word at an odd        eighth from the bottom, holding the odd
column, then the even column of the last word                    tile, merged into from the even one
five over two new words, four over one, fifteen over two         seventh from the bottom and third from
                                                                 the top waiting at once, the older
                                                                 first
32 over two new words                                            about twelve entries waiting, the most
                                                                 that the reservation allows
================================================================ ==========================================

The sequences read no internal signal. Only their choice depends on the allocation order, so a change
of that order leaves them valid checks but may move the entries they reach.

Running
-------

``make sim`` builds the testbench with Verilator (``--binary --timing -j 4``) into ``build/sim``, from
the RTL files in the order of ``design.json``, the macro models, the clock gate cell model and the
testbench files, and runs every plusargs entry of ``design.json``. It fails when a run fails. ``make
sim-one TEST=NAME SEED=N`` runs one test. The bench check of the sign-off command builds and runs the
same entries from ``design.json``.

``make gate-check`` builds ``hbin_gate_tb`` with the flags of ``make sim`` and ``--top-module
hbin_gate_tb``, from the same files with ``tb/hbin_reset_rule.sv``, ``tb/hbin_coalescer_rule.sv``
and ``tb/hbin_gate_tb.sv`` added last, and runs ``+test=workload``, ``+test=clear_config``,
``+test=reset`` and ``+test=coalescer``. ``make reset-check`` and ``make coalescer-check`` run the
same build, whose runs judge all three rules. The coalescer rule holds that between edges no two
live entries of one coalescer have the same word. ``make gate-check-fails`` runs them on a copy of
the RTL whose bank gate enables are tied high (``tests/cases/gate_always_open.sed``) and requires
every run to fail with the gate rule's message and none with the reset rule's. ``make
reset-check-fails`` runs them on a copy in which lane 3's tag valid bits keep shifting through
reset and the level selector's propagation slot valid flag is never reset
(``tests/cases/reset_missing.sed``, mutants 27 and 106 below), and requires the reset run to name
both registers and no other. ``make coalescer-check-fails`` runs them on a copy in which mid bank
0's coalescer never finds the live entry of an insert's word (``tests/cases/coalescer_no_merge.sed``,
mutant 14 below), and requires the coalescer run to report coalescer 0, and no run to report
coalescer 1 or another rule. CI runs all six.

``make trace-compare`` builds ``hbin_trace_tb``, a top that folds ``prim_ready`` and every record
transfer of each run into a digest, around the working RTL and around the RTL of release 2.1 from
the repository's history (``rtl/`` of commit 805dc77, with release 2.1's change folded in), and
runs every plusargs entry on both. Each trace line also gives an order digest, which folds each
record's lane and data without its edge. ``scripts/trace_compare.py`` then requires:

* every run to pass the bench on the working RTL;
* the same trace line (edges, refused cycles, records and digest) for each run that release 2.1's
  RTL passes;
* for each run that release 2.1's RTL fails, that each printed error is one of the two egress rules
  (egress rate, bound after back-pressure), and that both send the same number of records in the
  same order (order digest). The bench prints only the first 25 errors of a run, so later ones are
  counted but not classified.

Release 2.1's RTL has the egress fault that the egress rate rule finds: after back-pressure, a set
that reaches the empty record buffer leaves one edge late. On the present RTL, eight runs give the
same trace line as release 2.1's (workload, hazards, coalescer, clear_config, reset, malformed,
model_cases, direction). The three random runs and two_column differ: release 2.1's RTL fails them
with 26, 21, 15 and 96 errors of the egress rules alone (in the printed ones), and sends the same
records in the same order, in other cycles (random seed 1 ends two edges earlier on the present
RTL). The comparison therefore still holds the present RTL to release 2.1's in every cycle of the
eight runs, and to its records and their order in the other four.

``make trace-compare-fails`` requires the comparison to fail on three bad inputs: a copy of the RTL
that admits primitives only up to seven live coalescer entries (``tests/cases/admit_seven.sed``),
which must fail the coalescer run; the working traces with the order digest of random seed 1
changed (``tests/cases/trace_reordered.sed``); and a reference log of two_column with one error of
another rule (``tests/cases/trace_other_failure.sed``).

``make unit-egress`` runs ``tests/unit/hbin_egress_tb.sv``, a testbench of the egress alone, with
seeds 1 to 4 (about 60,000 edges each). It drives the slot pipe and the lane returns with random ids
over all 24 bits, random fields on every lane, valid or not, and split pairs, keeps at most 128 or
130 sets outstanding with a credit freed two edges after each transfer, and drives ``rec_ready``
always high after a stall, with single low edges, long low stretches, toggling, and at random. It
checks each set's lanes and data, their order, that a set holds while ``rec_ready`` is low, that
``set_done`` follows each transfer by one edge, and the egress rate rule, and fails unless every
pattern sent sets directly, through the bypass register and through the macro rows (it reads the
egress's ``direct``, ``bypass_write`` and ``buffer_write`` to count them), and at least 200 bypass
sets carried lane 2 with id bit 13 set. Every set has at least one valid lane, since the block never
sends an empty slot to the egress. ``make unit-egress-fails`` requires it to fail on lane 2's record
with bit 53 of lane 2 of the bypass register stuck at 0 (``tests/cases/egress_bypass_bit.sed``,
mutant 8).

``make prove`` runs the occupancy proof of the specification (Occupancy proof) and fails unless every
assertion of its five proofs is proven by k-induction and the cover is reached. ``make
prove-fails`` requires bounded runs on copies of the RTL with 12 entries and with an admission of
nine live entries to end in a counterexample to the insert assertion of ``hbin_coalescer.sv``. CI
runs both, ``make trace-compare``, ``make trace-compare-fails``, ``make unit-egress`` and ``make
unit-egress-fails``. In the last, the coalescer run
gives 450 refused cycles against 360.

Not checked
-----------

* Inputs change only at the falling edge, so a combinational path from ``prim_valid`` or
  ``rec_ready`` to an output is not seen.
* ``prim_ready`` is checked where the specification fixes it (reset, two-column issue, the 130 held
  sets, the distances of the directed runs) and through the workload rate. A needless drop of
  ``prim_ready`` elsewhere, for example near the coalescer limit, is not reported. The cycle at
  which ``prim_ready`` falls in the hold phases is not checked, only the number of sets held.
* The coalescer's fill level is not visible at the ports. The RTL asserts that every insert finds a
  free entry, and the coalescer run reaches the bound: with 12 entries in place of 13 the assertion
  fails in ``+test=coalescer`` at 7,081 ns, while ``+test=workload`` and ``+test=random +seed=1``
  still pass.
* The bank round trip of four cycles is seen only as equal port latency over all banks. The RTL
  assertion in each bank holds it exactly.
* Latency is not bounded for sets that were held by ``rec_ready``, except in the egress stall
  sequence of ``+test=two_column``. The egress rate rule bounds the wait behind a stall in every
  run, but not the number of sets that a stall leaves waiting.
* ``scan_out`` and scan shift are not exercised by this testbench.
* The data on a lane whose ``rec_valid`` is low is not defined by the interface and is not checked.
* The bank clock gates, the reset of internal registers and the coalescer rule are checked only by
  ``hbin_gate_tb`` in ``make gate-check``, on four runs, and not by ``make sim`` or the sign-off
  command.
* The reset run puts no clear and no dropped primitive in flight at a reset edge, so the reset rule
  never sees ``slot_dropped``, ``mid_clear`` or the lanes' ``bank_clear`` set when a reset arrives.
  The units' own local reset flops have no reset and are not held by the rule.
* The bench numbers primitive ids from 1 in each run, and no run accepts 8,192 packets, so id bits
  13 to 23 are never set in a record. The egress unit testbench drives them on the egress's own
  paths, but no test carries them from ``prim_data`` through the ingress, issue stage and lanes.
* Simulation is two-state and without delays.

Results
-------

Every run passes on the RTL, with ``make sim`` and with the bench check of the sign-off command
(figures of ``make sim`` on the present RTL).

========================= ========= ============= ================ ================ ==========
Run                       Packets   Record sets   Refused cycles   Largest latency  Result
========================= ========= ============= ================ ================ ==========
``test=workload``         3,005     3,000         80               10               pass
``test=random,seed=1``    2,448     2,021         1,149            570              pass
``test=random,seed=2``    2,258     1,863         1,184            834              pass
``test=random,seed=3``    2,425     1,989         1,074            619              pass
``test=hazards``          1,621     880           0                8                pass
``test=two_column``       904       890           75               10               pass
``test=coalescer``        7,592     7,391         360              9                pass
``test=clear_config``     631       418           8                9                pass
``test=reset``            1,333     909           207              26               pass
``test=malformed``        619       255           3                9                pass
``test=model_cases``      551       378           25               8                pass
``test=direction``        1,001     591           66               239              pass
========================= ========= ============= ================ ================ ==========

The workload gives ``prims_per_cycle`` 0.9728, ``record_cycles`` 10 and ``bank_spread_cycles`` 0
over all 19 banks. It refused as many cycles as it had two-column level-1 primitives (80), the one
cycle that each of them costs.

Coverage
~~~~~~~~

The runs together reach 99.6% of the RTL's lines (564 of 566) and 99.5% of its branches (219 of
220) in the coverage check (``signoff run signoff/hbin.toml --only
lock,design,bench,coverage,mutants`` on the present RTL). The one branch not reached is ``if
(same_word)`` in the coalescer, which would merge two inserts of one word in one slot. The issue
stage sends a second insert only when the two level-1 columns of a footprint lie in different
words, and both inserts carry the same row, so no packet sequence brings
two inserts of one word to a coalescer.

Mutant check
~~~~~~~~~~~~

The mutant check on the present RTL catches 27 of the 30 mutants drawn over all modules (90%,
against a bar of 85%) and 18 of the 20 in control logic (90%, against 70%), in the same run as the
coverage figures above. The survivors are mutants 8, 14, 26, 99 and 106. None changes a record or a
refused cycle of a bench run, and each is caught by a test outside the bench, whose failure test
plants it and runs in CI on every landing:

======= ================================= ========================================== ===================
Mutant  Change                            Why no record shows it                     Status
======= ================================= ========================================== ===================
8       bit 53 of lane 2 of the egress's  The bench numbers primitive ids from 1    caught by the
        bypass register stuck at 0        and no run accepts 8,192 packets, so id    egress unit
                                          bit 13 is never set in any record of the   testbench
                                          bench.
14      mid bank 0's coalescer never      Each insert takes a new entry, and each    caught by the
        matches a live entry on insert    entry drains as a request of its own,      coalescer rule check
                                          which the bank merges as it would one
                                          merged request. An insert of a word
                                          already live takes a spare entry, which
                                          the reservation counts anyway. A direct
                                          request that met two live entries of its
                                          word would OR their bounds and could
                                          change a record, but no bench run brings
                                          one onto such a pair.
26      lane 3's tag valid bits not       The tag pipe keeps shifting through the    caught by the reset
        reset                             local reset, so at most four stale valid   rule check
                                          bits leave it, the last at edge r + 6.
                                          The lane's return register drops those
                                          that leave while the local reset is low,
                                          and the egress, whose slot pipe is reset,
                                          assembles none of the others into a
                                          record. The first return after the reset
                                          is loaded at edge x + 8.
99      clock gate of fine bank 10        Whenever the gate would close, the bank's  caught by the clock
        always open                       valid flags are already low and its macro  gate check in every
                                          is neither read nor written. Only the      run
                                          result word of the idle bank changes, and
                                          lane 2 passes it to ``rec_data`` only
                                          while ``rec_valid[2]`` is low. The rest
                                          is power.
106     the propagation copy of the       In the first reset edge of the level       caught by the reset
        slot valid flag not reset         selector, the copy can still take the      rule check
        (level selector)                  packet that the ingress loaded one edge
                                          before. The propagation unit, the coarse
                                          store and the banks take their local
                                          reset from the same first stage, so they
                                          are in reset in the cycle in which the
                                          stale widening or clear reaches them, and
                                          drop it. At the next edge the ingress is
                                          reset and the copy falls to 0.
======= ================================= ========================================== ===================


========= ===================================================== =====================================
Survivor  Planted by                                            Failure test
========= ===================================================== =====================================
8         ``tests/cases/egress_bypass_bit.sed``                 ``make unit-egress-fails``
14        ``tests/cases/coalescer_no_merge.sed``                ``make coalescer-check-fails``
26, 106   ``tests/cases/reset_missing.sed``                     ``make reset-check-fails``
99        ``tests/cases/gate_always_open.sed`` (every bank)     ``make gate-check-fails``
========= ===================================================== =====================================

The bench reads only the ports and the sign-off command runs only the bench, so these tests do not
count in its figures.

Release 1.1's survivor 100 kept the old bound of the even half when free entry 15 of mid bank 0 was
written. At the new depth the same change falls on entry 12, the highest, and is not in the draw.
The argument for it now rests on the occupancy proof. Entry 12 is written with its even half outside
the mask only as the lowest free entry of a slot with inserts, that is with entries 0 to 11 all
live. The proof shows that every slot with inserts finds at least two free entries, so at most 11
are live there and entry 12 is never the lowest free entry. As the highest free entry it takes
insert 1, the right word of a footprint over two words, which always starts at an even column, so
its even half is in the mask.

Mutant 99 was applied by hand to a scratch copy of the RTL and built with the RTL assertions off,
as in the mutant check. Each of the eleven runs of ``hbin_gate_tb`` failed at edge 9, the first
cycle after reset in which fine bank 10 is idle, with ``clock gate of fine bank 10 enabled with no
request, write, clear or reset pending``. ``hbin_tb`` alone passed every run on the same copy, and
``hbin_gate_tb`` passed every run on the unchanged RTL. Mutants 26 and 106, applied as the mutant
check states them, stop the reset run of ``hbin_gate_tb`` at edge 51, the first reset in traffic,
with ``hbin.g_lane[3].lane.tag_valid is 'he`` and ``hbin.level_select.prop_slot_valid is 'h1``.

Each sequence added for the mutant check was first run against the surviving mutants applied by hand
to a scratch copy of the RTL, with the RTL assertions off as in the mutant check and with every
register starting at zero and at one, and it failed with each mutant it was meant for and passed
without. Gate-level runs have not been made.

Direction run
-------------

Release 2.1 added bit 30 of each record, the direction in force when the record's primitive was
accepted, and the bench and reference model of ``tb/`` check it. The bench compares bits 39:31 with
the model's zeros, and checks bit 30 of every valid lane on its own, naming the path that the set
took (bypass or record buffer). It works that path out from the ports, from the number of earlier
sets still waiting when the set reaches the egress stage. Every run prints the counts of direction
0 and 1 records by path and for the held first column.

The twelfth run, ``+test=direction``, applies direction changes around primitives and checks that
each of its cases happened at least as often as the table gives, with seed 1 (counts of the
present RTL, the same as release 2.1's).

==================================================== =========== ==========
Case                                                 Count       Minimum
==================================================== =========== ==========
direction change on the edge after a primitive       276         20
direction change on the edge before a primitive      267         20
direction change right behind a two-column primitive 34          8
bypass records, direction 0 and 1                    265 and 146 20 each
record buffer records, direction 0 and 1             414 and 391 100 each
held first column records, direction 0 and 1         54 and 24   8 each
bank clear between two directions                    8           4
first primitive after a reset from direction 1       8           4
direction packet accepted at edge r + 1 of a reset   8           4
==================================================== =========== ==========

When the change was made, as an ECO on release 2.0, the direction run was seen to fail on three bad
copies of the RTL with its bit-30 message: release 2.0's RTL, whose bit 30 is always low (537
errors, one for each direction 1 record), a held first column that drops its direction (24 errors)
and a record buffer that drops bit 30 (391 errors). Those copies were patches of release 2.0's RTL
and are kept with tag v2.1. On the present RTL the mutant check stands for them.

A held column that takes the live lane's direction in place of the held one is not a useful
mutant. The stage-1 register holds the same slot while the second column issues, so the live lane
carries the same direction as the held register, and no bench can tell them apart.

Checks of the layout
--------------------

The sign-off command judges the routed design (``make signoff``). The project's own scripts add the
checks that it does not make. ``make check-routed`` runs them on the database and netlist of the last
ECO stage (``scripts/own_checks.sh``), and CI runs them on the placed database. Each was seen to
fail on a bad input. CI repeats that failure on every landing, except for the clock tree check,
which needs a built tree.

================================ ================================================ ===========================
Check                            Rule                                             Bad input that must fail
================================ ================================================ ===========================
floorplan and scan targets       die outline within 0.5% of 1.5:1; utilization    the floorplan case of
(``make check-floorplan``)       (cells, taps and macros over the core, fill left ``tests/cases``: a fine
                                 out) within 3 points of 53% on a routed          bank turned R180,
                                 database, at most 56% before routing; 22 macros  ``prim_valid`` on the east
                                 inside the core, on the grid, R0 or MY, apart,   edge and a die of 1.485:1
                                 with no cell in
                                 their 1 um keep-out; pins on their edges, west
                                 and east in the order of the pin files; supply
                                 pins on M9; routing layers up to M7; 16 chains
                                 from ``scan_in`` to ``scan_out`` within one
                                 flop of each other, every scan flop on one;
                                 ``scan_en`` on every scan flop's and all 19
                                 clock gates' SE
scan shift (``make scan-shift``) a netlist written from the database shifts a     chain 3 broken, one flop of
                                 pattern through all 16 chains in Verilator       chain 9 with SE tied low, a
                                 (two random starts) and in four-state Icarus,    flop moved from chain 5 to
                                 with the inversions of the QN-only scan flops    chain 4
                                 traced
unknown outputs                  four-state Icarus run of a netlist from an       the RTL with the reset of
(``make xcheck``)                unknown start: ``prim_ready`` and ``rec_valid``  the issue stage's credit
                                 known in every cycle after reset                 count removed
SLVT share (``make vt-share``)   SLVT cells at most 35% of the standard cells,    a limit of 5%
                                 taps and fill left out
clock tree (``own_checks.sh``)   on the extracted wires at SS: at most 300 ps to  the tree of run
                                 the last register, 60 ps between the earliest    ``04_flow_repairs``, which
                                 and the latest register, 30 ps across the port   missed three of the four
                                 registers, fewer than 1,000 hold buffers         aims (run ``06_clock_tree``)
hand-off set                     every file names the database of the manifest    13 bad copies of a small set
(``make handoff-check``)         and matches its checksum; LEF, Liberty, netlist  in ``tests/cases``, among
                                 and pin orders list the same ports               them another database named,
                                                                                  a pin left out of an order
                                                                                  and an extra LEF pin
================================ ================================================ ===========================

``scan_out`` is not among the control outputs of the four-state run: in functional mode each chain
ends on a data flop that no reset reaches, so the port is unknown until the first shift, as the
interface allows.

The bank round trip and the record bound are shown by the testbench and the RTL, not by a script of
their own: the assertion ``round_trip`` in every bank holds the round trip to four cycles, the same
for all 19 banks, and the workload run measures ``record_cycles`` and ``bank_spread_cycles``, which
the sign-off command holds to 10 and 0 as goals.

The design is one flat block with no hardened partition, so timing across levels does not apply:
every path is timed flat by the sign-off command.

CI time
-------

``scripts/ci.sh`` starts each step once the steps that it depends on have ended and the threads
that its tools are pinned to fit within ``CI_CORES`` (12 unless set). Steps that share a build
folder or a make target run in turn. Each step's log is kept in ``build/ci`` and printed when the
step ends, and a table of start, wall and CPU times closes the run.

A clean run of ``.ci/run`` on commit 23cbab2, with an empty home folder and ``CI_CORES=6``, passed
all 24 steps in 2,139 s, beside a flow run of 8 threads. The times below come from that run. With
six cores the function step waits for the placement, and the two together form the longest chain.

=============================== ========== ========
Step                            Start (s)  Wall (s)
=============================== ========== ========
``place``                       0          698
``function``                    698        640
``early``                       698        154
``floorplan``                   698        9
``handoff-bad-input``           698        3
``floorplan-bad-input``         701        1
``vt-share``                    852        2
``vt-share-bad-input``          854        1
``xcheck-bad-input``            855        123
``trace-compare``               978        256
``trace-compare-bad-input``     1,234      127
``scan-shift``                  1,361      111
``scan-shift-bad-input``        1,472      127
``xcheck``                      1,599      16
``unit-egress``                 1,599      10
``unit-egress-bad-input``       1,609      8
``reset-check-bad-input``       1,617      121
``coalescer-check-bad-input``   1,738      124
``gate-check-bad-input``        1,862      121
``gate-check``                  1,983      125
``reset-check``                 2,108      1
``coalescer-check``             2,109      under 1
``prove-bad-input``             2,109      16
``prove``                       2,125      14
=============================== ========== ========
