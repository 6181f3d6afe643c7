Design review
=============

The plan was reviewed before design work, from the requirements and the plan alone. Each finding
below came with a failing case, and the plan was changed to remove it. No requirement was eased. The
specification (Hierarchical binning unit) describes the design as fixed. The bench runs named in the
last column (``+test=...``) pass on the RTL and, in the sign-off run of ``04_flow_repairs``, on the
synthesized and the routed netlists.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 3 40 7 35 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With a bank round trip of six cycles the nominal path already took ten. A two-column level-1
       primitive at tx 3 and 4 issued its second column one cycle late and left at 11, and the
       primitive behind it at 11 or 12.
     - high
     - A round trip of four cycles (the lane request register drives the macro, the result register
       drives the lane), so the nominal latency is eight. The split is found in stage 1 and drops
       ``prim_ready`` for one cycle, so the worst sequence reaches exactly ten.
     - ``+test=two_column``; ``+test=workload`` (``record_cycles`` at most 10)
   * - 2
     - A full coalescer held an accepted primitive at the issue stage. Alternating a level-1 tile on
       mid bank 0 with a level-0 box adding two words there filled eight entries in about 16 cycles,
       after which every record left 11 or more cycles after acceptance.
     - high
     - Sixteen entries per mid bank, reserved before acceptance from the free count, so no accepted
       primitive waits for room.
     - ``+test=coalescer`` (alternating stream at the reservation limit); Murphi models (no lost
       widening, drain)
   * - 3
     - The bypass decision used the registered ``rec_ready``. With the buffer empty and set A in the
       output register, set B was steered to the bypass as ``rec_ready`` fell, A stayed and B was
       lost.
     - high
     - An output register and a skid register, both loaded under the live ``rec_ready``. The
       buffer-write decision comes from registered state, and the skid register counts in the
       credit.
     - ``+test=random`` (``rec_ready`` toggling every cycle, and held low and released around an
       empty and a full buffer)
   * - 4
     - Forwarding compared word and half while writes covered the whole word. Level-0 tiles (0,0)
       and (4,0) share bank 0 word 0. The second read overtook the first write, found no forward,
       and its write restored the stale half. A direct mid-bank request that took an entry for the
       other half failed the same way.
     - high
     - Writes change only the widened halves (``wmask_in``), and a write to an invalid word writes
       both. The forwarding of this fix was changed again by the later review (case 1 below).
     - ``+test=hazards``; ``+test=model_cases``; Murphi models with halves
   * - 5
     - A bank clear swept 128 words while the issue stage waited, so the primitive accepted right
       after it left about 140 cycles after acceptance.
     - high
     - A valid flop per bank word (2,176) and a clear epoch on every request. The clear resets the
       valid flops, the coarse store and the coalescers in one cycle.
     - ``+test=clear_config``; ``+test=model_cases``; Murphi models with clear
   * - 6
     - A two-column primitive gave two record sets and two buffer rows, while the credit counted
       primitives, so 64 of them filled 128 rows and 64 more were admitted.
     - medium
     - Both columns of a split primitive are joined into one record set and one buffer row.
     - ``+test=random`` (hold phase of two-column primitives only, exactly 130 sets held)
   * - 7
     - ``prim_ready`` fell on the edge where the ingress register was reset, so a transfer on that
       edge entered logic under reset. Gated registers whose gate was closed at power-up never saw
       their reset.
     - medium
     - ``prim_ready`` is reset from the first reset stage, one cycle ahead of the logic, and every
       clock-gate enable includes the local reset.
     - ``+test=reset``; four-state simulation of reset (``make xcheck``) on the synthesized and the
       routed netlist; gate-level runs of every bench run on both netlists in the sign-off run of
       ``04_flow_repairs``
   * - 8
     - ``scan_en`` was held by case analysis in both modes, so its net to about 12,000 scan enables
       was never timed, nor hold on the scan-in paths.
     - medium
     - The shift mode leaves ``scan_en`` free and holds only ``rst_n``. Hold is repaired with
       ``scan_en`` free.
     - shift-mode setup and hold at SS, TT and FF in the sign-off runs of ``03_first_full_pass`` and
       ``04_flow_repairs``; scan shift through all 16 chains of the routed netlist of
       ``04_flow_repairs``
   * - 9
     - Twelve macro columns and seven 14 um channels took 198 um against a 190 um core, before the
       west strip and the output stage.
     - medium
     - Both mid banks share one column and one channel beside the propagation unit.
     - floorplan check in CI and on the routed database of run ``04_flow_repairs``; layout
       pictures of runs ``02_issue_from_flops`` and ``04_flow_repairs``
   * - 10
     - 13,000 um2 on 190 x 126 um was already 54%, and cells grow 8 to 24% from the scan netlist to
       routing, so the frozen outline would reach 57 to 61%.
     - medium
     - The core is sized at RTL freeze from a trial carried through hold repair, as (macro area +
       routed cell area) / 0.53.
     - utilization on the routed database, 51.0% in run ``04_flow_repairs`` on the trial outline;
       the outline is fixed from that run at RTL freeze
   * - 11
     - One ICGx1 drove a macro's ``rclk`` and ``wclk``, 50 fF against its 46 fF limit, which gave a
       653 ps transition at SS. The record buffer's gate would have carried 200 fF.
     - medium
     - Each macro's clock pins hang on one large buffer on the gated branch, one stage ahead of the
       registers' leaf buffers, which also covers the macro's 50 ps input hold.
     - clock and electrical checks and hold at FF on the macro inputs in the sign-off runs of
       ``03_first_full_pass`` and ``04_flow_repairs``

Review of the bank changes
--------------------------

The fixes of findings 4 and 5 changed the bank and were reviewed again. Each case below was also
reproduced by reverting its decision in both Murphi models (Hierarchical binning unit, Model
checking).

.. list-table::
   :header-rows: 1
   :widths: 3 42 30 25

   * - No.
     - Failing case
     - Outcome
     - Covered by
   * - 1
     - A same-address read and write on one edge returns undefined data. With half-mask entries, a
       request to the other half of the word took that half from the undefined read data and wrote
       it back.
     - Entries hold the whole merged word and forward both halves on an address match.
     - ``+test=hazards``; ``+test=model_cases``; models with ``HALF_FORWARD=1`` fail
   * - 2
     - A one-bit epoch repeats after two clears, and the entries of an idle bank never changed, so a
       request after two clears matched a stale entry from before them.
     - The epoch is three bits per bank, and entries expire two cycles after their write.
     - ``+test=model_cases``; ``+test=clear_config``; models with ``EPOCHS=2 EXPIRY=0`` fail
   * - 3
     - A clear right behind two updates of one tile. The second update, matched against the bank's
       new epoch, missed the first one's entry, and its record lost that widening.
     - Entries are matched against the epoch of the request being merged, and are loaded even when
       the write is dropped.
     - ``+test=model_cases``; ``+test=clear_config``; models with ``MATCH_REQUEST_EPOCH=0`` fail
   * - 4
     - A bank with nothing in flight had its clock gated, so it never saw the clear and kept its
       valid flops.
     - The clear is part of every bank's clock-gate enable.
     - ``+test=clear_config`` (clear after 60 idle cycles); models with ``GATE_CLEAR=0`` fail

Review of the routed run
------------------------

The routed run ``04_flow_repairs`` was reviewed after the RTL freeze. The first two findings below
changed the RTL (Hierarchical binning unit, RTL freeze), the others the outline and the flow. The bench runs named in the last column pass
on the changed RTL. They have not yet run on its synthesized or routed netlist.

.. list-table::
   :header-rows: 1
   :widths: 3 40 7 35 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Bit 0 of the level in the level selector's stage-1 register drove 37 loads through one buffer
       into the coarse store's update and the issue logic. Its path to a coarse-store lane register
       was the worst setup path of the run at SS, with 2.7 ps to spare on the trial outline, which
       the freeze then made smaller.
     - medium
     - The stage-1 register and its valid flag are built twice, one copy for the issue logic of the
       lanes and the record set and one for the propagation unit. Both copies are marked ``keep``,
       and the synthesized netlist holds both, 86 and 61 flops, each with its valid flop.
     - every bench run, ``+test=two_column`` for the held split slot; setup at SS in the closure run
       on the frozen outline
   * - 2
     - The egress had hold registers on all four lanes for the first column of a two-column level-1
       primitive. That column is always odd, so the hold registers of lanes 0 and 2 were never
       valid, and a mutant on lane 2's held column survived the mutant check.
     - low
     - Hold registers on lanes 1 and 3 only, 40 flops fewer in the synthesized netlist.
     - ``+test=two_column``; ``+test=random`` (hold phase of two-column primitives only)
   * - 3
     - The die in the block's abstract was 222.642 x 149.850 um, 1.486:1, where the outline is
       specified at 1.5:1. Only the core had been held to the ratio.
     - low
     - Die 223.560 x 149.040 um, exactly 1.5:1 at the same area, with the core on the row and site
       grid inside it. The floorplan check holds the die ratio within 0.5%.
     - floorplan check (fails on a die of 1.485:1); die-area goal in the sign-off run
   * - 4
     - The tree builder balanced the ungated registers against 19 gated branches with four delay
       buffers at the root: 475 ps to the last register at SS, 79 ps of skew, and 3,696 hold
       buffers, most of them on scan links between flops on different branches.
     - medium
     - Gates at their registers' centre, balanced levels, SLVT clock buffers, a buffer at the clock
       pin, and chains stitched again by leaf net after the tree. The hold margin before routing is
       10 ps, from the measured shift between placement estimates and extracted hold.
     - run ``06_clock_tree``; the own clock tree check on the routed database
   * - 5
     - The ECO stage's incremental route stopped on a pin without access point, and then left 95
       markers in the router's own report, mostly clock nets with a non-default rule beside the
       rails, whose wires the neighbour rule had removed. The sign-off check did not see them.
     - medium
     - Clock nets keep their wires in the ECO stage. Both routing stages read the router's own
       report and fail on any marker, after the ECO stage has routed the marked nets again up to
       twice.
     - router report of every routing stage; sign-off routing and DRC checks
   * - 6
     - The tree builder put the registers that its clustering left over in a bank on one last leaf
       net, however far apart. Three such nets of fine banks 0, 1 and 5 spanned 102 to 107 um, and
       4 clock pins reached 67.4 ps of slew at TT against 60 ps.
     - medium
     - The tree stage splits every leaf net whose registers span more than 60 um at the widest
       gap between them, with a leaf buffer of the same size for each new part.
     - sign-off clock pin slew at TT (38.1 ps in run ``11_slvt_gates``)
   * - 7
     - The bank clock gates were the RVT ``ICGx1`` of synthesis, about 30 ps of the deepest branch
       of the tree, and the last register was clocked 316 ps after the edge at SS against an aim of
       300 ps.
     - low
     - The tree stage gives the 19 gates the SLVT master of size 3 before the tree is built.
     - own clock tree check (282.2 ps and 53.4 ps of skew in run ``11_slvt_gates``); sign-off
       ``equiv`` and ``gatesim``

Review of the coalescer depth
-----------------------------

The change of the coalescers from 16 entries to 13, with the reservation restated as at most eight
live entries, was reviewed from the requirements and the changed sections of the specification
alone. The cases worked through were a clear in a slot where an entry would drain, two tiles of one
word in one slot, a direct level-1 request on the entry that drains, a reset in mid-traffic, a full
record buffer, configuration packets between primitives, a split level-1 primitive among level-0
primitives and the worst sequence of the derivation. None gave more than 12 live entries after an
edge or more than 13 entries at once, and in each the old and the new rule refuse the same cycles.
The findings were in the text of the specification, which was corrected.

.. list-table::
   :header-rows: 1
   :widths: 3 40 7 35 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 8
     - Read as a property of one cycle, "``prim_ready`` is high only while each coalescer holds at
       most eight live entries" is false on correct RTL. In a stream of level-0 primitives with two
       new words each, ``prim_ready`` is high in cycle 10 while nine entries are live, because it is
       a register loaded from the count of the cycle before.
     - medium
     - The reservation names both registers and the cycle whose count decides.
     - occupancy proof (``make prove``); ``make trace-compare``
   * - 9
     - "Each of the three adds at most one live entry" fails for an empty coalescer, where a
       level-0 slot has nothing to drain and goes from 0 to 2 live entries.
     - low
     - The derivation states the empty case, which stays far below the bound (0 + 2 + 1 + 1).
     - occupancy proof
   * - 10
     - Two tiles of one word from one primitive could be read as two inserts, which would leave two
       live entries for one word. The spare entries, the highest free entry for insert 1 and the
       relative age of two new entries of one slot were not stated, though the drain order and so
       the refused cycles depend on them.
     - low
     - The coalescer section gives one insert for each word, with both halves in one mask, names
       the spare entries, and makes insert 1's new entry the younger.
     - ``+test=coalescer`` (entry positions and drain order); ``make trace-compare``
   * - 11
     - "In every cycle without a direct request or a clear" did not say whether a direct request
       stops the drain of both coalescers or of its own mid bank's only. A level-1 primitive on one
       row refuses different later cycles under the two readings.
     - low
     - Each coalescer drains unless its own mid bank has a direct request or a clear issues.
     - ``make trace-compare`` (same refused cycles as release 1.1)
   * - 12
     - The reset state of a coalescer was not stated, though the first ``prim_ready`` after reset
       depends on the free count.
     - low
     - All 13 entries free, the free count at 13 and the age matrix cleared.
     - reset rule check (free count 13, masks and age matrix 0); ``+test=reset``
   * - 13
     - The bound has no margin. One more register between the free count and ``prim_ready``, as a
       timing fix might add, leaves four inserts unseen, and 8 + 4 + 2 = 14 entries are needed.
       Release 1.1 had three entries to spare.
     - low
     - None in the design. The specification states the lack of margin, and the proof fails on any
       such change.
     - occupancy proof, with its failing cases of 12 entries and of a threshold of nine
   * - 14
     - "``prim_ready`` is low for the cycle after a split primitive's acceptance" fits either the
       cycle between edges 0 and 1 or the one between edges 1 and 2. Only the second agrees with the
       waiting register and with the 10-cycle bound.
     - low
     - The pipeline section names edges 1 and 2.
     - ``+test=two_column`` (``prim_ready`` high in the cycle after a two-column primitive fails)

Review of the record direction change
-------------------------------------

The change of release 2.1, bit 30 of every record carrying the depth direction that chose its far
bound, was reviewed from the requirements, the specification and the RTL patch. The cases worked
were a direction packet on the edge right before and right after a primitive, record sets waiting
in the record buffer across a direction change with ``rec_ready`` low and the bypass with the buffer
empty, a two-column level-1 primitive with a direction change behind it, a split primitive right
behind another, the macro's read data held behind a full skid register, a reset in mid-traffic and
the first primitive after it, and a bank clear between two directions. In each, bit 30 of every
valid record follows the rule, and no fault was found in the design. The findings were in the text.

.. list-table::
   :header-rows: 1
   :widths: 3 40 7 35 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - "The direction register holds the last direction packet accepted before the primitive" is
       untrue across a reset. After a direction packet of 1, a reset and then a primitive, the
       primitive carries 0, as the interface requires, while the sentence predicts 1.
     - low (text)
     - The register holds the direction of the last direction packet accepted since reset, else 0.
     - ``+test=direction`` (direction 1, reset in mid-traffic, first primitive after it)
   * - 16
     - The text named only the stage-1 register as the place where a primitive takes the direction.
       A packet accepted right behind a split primitive takes it into the waiting register, one edge
       earlier. The value cannot differ, since the only packet that could change the register in
       between is that packet itself.
     - low (text)
     - The text names the waiting register as well.
     - ``+test=direction`` (split primitive, a primitive right behind it, then a direction change)
   * - 17
     - "Nothing else at the ports changes" is untrue for lanes whose ``rec_valid`` is low. Idle
       slots carry the current direction through the return, skid and output registers, so bits 94,
       158 and 222 can be 1 on invalid lanes where release 2.0 drove 0.
     - low (text)
     - The interface states that ``rec_data`` of an invalid lane is undefined, as every other bit of
       such a lane already is in release 2.0, and the change is described for valid lanes only. No
       gate was added.
     - the bench compares valid lanes only

Review of the 888 ps change
---------------------------

The changes of release 3.0 were reviewed from the requirements, the specification and the change
plan with its RTL difference: the coarse store's lane read moved behind the bound register, the
lane return's field select decoded one stage early, and a placement area for each coalescer. The
cases worked were a record's cycle count through every changed stage at levels 0 and 2,
back-to-back updates to one tile at levels 0 and 2, a coalescer insert that meets a live entry of
its own word and an insert at the occupancy proof's highest occupancy of 11 live entries, a reset
in mid-traffic and an access in the first cycle after it, a bank clear right before and right
after a level-2 primitive, a direction change between two primitives on one tile, and ``rec_ready``
low for 128 primitives and then high. The review also compared the changed lane and coarse store
with release 2.1's by k-induction on a miter (the lane's outputs equal from the seventh cycle after
power-up, the coarse store's lane results equal for every slot read out of reset and clear, each
proof failing on a copy with a planted fault), ran the occupancy proof on the changed RTL, and ran
the bench's port traces of both RTL versions. No fault was found in the design. The findings were
a lint warning and the text.

.. list-table::
   :header-rows: 1
   :widths: 3 40 7 35 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - The one-hot select of the lane return was indexed by a 4-bit concatenation into a 20-bit
       vector, which Verilator reports as a width expansion. The index is at most 15, so the
       select was right.
     - low (lint)
     - The index is cast to 5 bits.
     - ``verilator --lint-only -Wall`` on the RTL gives no warning
   * - 19
     - The specification said the coarse store delays a lane's bound through "two more
       registers" after the select and described the lane return's fields as "the four halves'
       near and far bounds". The lane's bound passes three result registers (edges 3, 4 and 5),
       and the fields are ``z_min`` and ``z_max`` of both halves of each of four fine words.
     - low (text)
     - The Pipeline section gives the three registers and the 16 fine fields.
     - ``make trace-compare`` (records and refused cycles equal to release 2.1's on every run)

Faults found in release 3.0
---------------------------

Two faults of release 3.0 and one untrue comment were found after its sign-off. Release 3.1 mends
them.

.. list-table::
   :header-rows: 1
   :widths: 3 40 7 35 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - After one edge of ``rec_ready`` low under a stream of one primitive per edge, the output
       register took the next set from the skid register while the set behind it arrived and was
       written into the empty record buffer, whose read starts one edge after the write. The output
       register then stood empty for one edge with a set due, every later set left one edge late,
       and a single idle input edge did not bring the egress back. A two-column pair about 320
       edges after the stall left 11 and 12 cycles after acceptance, against the 10-cycle bound.
     - high (function)
     - A bypass register takes a set that finds the buffer empty and the read side with room, and
       the read side takes it at the next edge (specification, Egress).
     - bench: egress rate rule in every run, and the egress stall sequence of ``+test=two_column``
       with the 10-cycle bound; the three random runs and two_column fail on release 3.0's RTL
   * - 21
     - The constraints derated the macros' delays by 10% but not their setup and hold checks, so
       paths that end at a macro were timed against the typical view's flat 50 ps, weaker than the
       specification's timing budget states. Release 3.0's worst hold, +4.5 ps at FF, ends on such a
       check.
     - medium (timing)
     - ``set_timing_derate -early`` and ``-late -cell_check 1.10`` on the macros, in the flow and in
       sign-off.
     - the sign-off timing check in both modes at every corner (run 21)
   * - 22
     - The shift mode's constraints said that ``prim_ready``'s 2 fF applied to the functional mode
       only, while the specification gives 2 fF in both modes.
     - low (text)
     - The comment says that the shift mode uses the heavier 4 fF.
     - none (comment)
