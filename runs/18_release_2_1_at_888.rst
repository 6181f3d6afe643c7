Release 2.1's routed database timed at 888 ps
=============================================

The 1.125 GHz speed grade runs the functional clock at 888 ps. Before any change, release 2.1's
routed database (``build/eco/7_2_hold.odb`` of run 17, sha256 ``cee4f2cd...af96``) was timed at
888 ps by STA alone, as sign-off reads it: the SS corner alone, the SPEF read before the SDC and
again after it, the functional constraints of commit 805dc77 with the period set to 888 ps.
``scripts/endpoint_classes.tcl`` writes every failing endpoint with its worst path and sorts it
into a class by the names of its start and end. The shift mode, at 5 ns, has no failing endpoint
(worst setup +1,028.1 ps).

Classes
-------

Worst setup -50.7 ps, 489 failing endpoints, total negative slack -6,320.9 ps. The launch clock is
the late arrival at the launching register's clock pin, and the capture clock is the early arrival
at the capturing one, both with their 5% derates and before the reconvergence credit (15 to 19 ps
on these paths).

=============== ========= ======== ======== ======== ================================================
Class           Endpoints Worst    Launch   Capture  Worst path
                          (ps)     (ps)     (ps)
=============== ========= ======== ======== ======== ================================================
coalescer       294       -50.7    269.2    217.2    ``coalescer.entry_mask[11]`` to
                                                     ``coalescer.entry_bound[352]`` (mid bank 0)
level select to 159       -44.6    260.1    210.5    ``level_select.prop_slot[13]`` to
propagation                                          ``coarse_store.lane_stage_1[25]``
lane return     14        -29.4    243.2    214.1    ``g_lane[2].lane.last_tag[14]`` to
                                                     ``g_lane[2].lane.return_far[3]``
lane request    2         -17.1    254.3    206.3    ``g_lane[3].lane.bank_address[0]`` to
                                                     ``g_fine[13].bank.read_word_valid``
read data to    18        -6.9     266.2    206.1    ``g_fine[15].bank.merge_select_memory`` to the
macro write                                          macro's ``wdata_in[27]``
bank, local     2         -5.5     263.4    106.7    ``g_fine[15].bank.rst_local_n`` to the bank's
                                                     clock gate enable
macro to read   0         -        -        -        -
data register
ports           0         -        -        -        -
egress, record  0         -        -        -        -
buffer
scan            0         -        -        -        -
=============== ========= ======== ======== ======== ================================================

Within the coalescer class, 137 endpoints are ``prop_slot`` to ``entry_bound`` (worst -29.0 ps),
60 ``prop_slot`` to the age matrix (-49.3 ps), 53 ``entry_mask`` to ``entry_bound`` (-50.7 ps) and
11 ``entry_mask`` to the mid request register (-42.8 ps). In the level select class, 52 endpoints
end at the coarse store's first lane stage (-44.6 ps), 76 at the mid request register (-39.8 ps),
28 start at ``issue_busy`` (-35.4 ps) and 3 end at the coarse bounds (-5.0 ps).

What the paths show
-------------------

The coalescer's worst path takes 839 ps from the clock pin of ``entry_mask[11]`` to the D pin of
``entry_bound[352]``: 136 ps clock to output of an RVT ``SDFHx1`` driving 7 loads with a slew of
103 ps, then live, oldest, drain, insert match, allocate and the entry write, 13 cells. Coalescer
0's 1,018 cells spread over 54 x 51 um of the west strip and lane 0 (centre at x = 32 um), while
its mid bank stands at x = 82 um. Coalescer 1 centres at x = 79 um over 52 x 49 um.

The coarse store path reads the tile bounds after this slot's widening and selects a lane's tile
out of 17 before the first lane stage, so the comparison and the select sit on one path from the
stage-1 register. The lane return path decodes the tag's target, bank, half and direction into the
select of the far bound after the tag register, and the 16-bit select then fans out to the four
fine words, the mid result and the coarse result.

The skew column is part of every failing class: the launch clock arrives 29 to 60 ps after the
capture clock on the worst path of each class, because the registers hang on different branches
of the tree.

A trial on a copy of that database ran the second repair stage (``flow/eco_swap.tcl``, faster
threshold flavours on failing paths) at 888 ps: 1,009 cells moved to a faster flavour in four
passes, and worst setup rose from -50.7 ps to +0.1 ps with hold unchanged (+4.5 ps), with no cell
moved or wire changed. The flavour swap alone thus reaches the grade on a layout made for 941 ps,
with no margin.

Plan for release 3.0
--------------------

The fixes that the table justifies, all in the first run:

- Coarse store: the lane's tile is registered and the bound is selected from the tile register
  one cycle later, from the bound register that by then holds this slot's widening. The lane
  result leaves after the same three cycles.
- Lane return: the far bound's source (four fine words in two halves and two bounds, the mid
  result and the coarse result) is decoded from the tag one stage early into a registered one-hot
  select, and the return register takes an AND-OR of the fields.
- Coalescers: each placed in the middle band beside its mid bank (mid bank 0 north of the band's
  centre line, mid bank 1 south of it), so that its own update and its request register stay
  within one compact area. Judged at placement below, and not taken.
- Synthesis, placement and every repair at 888 ps, with the flavour swap of the second repair
  stage after routing.
- Input hold: the repair stages give the registers behind the input ports 8 ps more hold
  uncertainty (``flow/input_hold.tcl``), which replaces release 2.1's input hold ECO stage.

No cycle is added to any record or round trip.

Trials at placement
-------------------

Both placement ideas were judged at global placement, on one floorplan of the changed RTL at
888 ps, with ideal clocks (8 threads each):

=============================================== ================ ==================================
Trial                                           Worst setup (ps) Worst path
=============================================== ================ ==================================
A: the placer free (``flow/place.tcl``)         -6.4 (TNS -145)  ``rec_ready`` to the skid
                                                                 register's load enable
B: each coalescer in a region beside its mid    -41.6 (TNS -804) ``level_select.prop_slot[46]`` to
bank (70.4 to 110.8 um in x, north or south                      ``prop.mid_req_bound[48]``
half of the middle band)
=============================================== ================ ==================================

The regions pulled the coalescers away from the stage-1 register in the west strip, and the
paths from that register into the coalescers, 137 of the 294 coalescer endpoints of the table,
grew by more than the coalescer's own update gained. Trial A was taken into the first full run
and the regions were dropped.

Timing budget at 888 ps
-----------------------

At SS, 888 ps less 28 ps of uncertainty leaves 860 ps for clock to output, logic, wire and setup
between registers, 53 ps less than at 941 ps. The port budgets are absolute and unchanged, so the
block's side of each port shrinks by the same 53 ps: the primitive bus keeps 888 - 420 - 28 =
440 ps to its port register, ``prim_ready`` 888 - 380 - 28 = 480 ps from its register,
the record lanes 390 ps and ``rec_ready`` 430 ps. The merge stage, from the registered read data
through forwarding and the two comparisons to the macro's write port, had about 500 ps planned and
keeps 860 ps less the macro's 50 ps early clock and 55 ps setup, 755 ps. Its worst path was -6.9 ps
at 888 ps, since its launch registers stand on a later branch of the tree than the macro.
