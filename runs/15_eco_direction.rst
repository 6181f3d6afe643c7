Release 2.1 ECO on release 2.0's routed database, stopped in detailed routing
============================================================================

The two ECO stages of release 2.1 ran as trials on copies of run 14's routed database
(``6_2_eco.odb``, sha256 ``7aaf5a60146a...c56f``), each in a folder of its own and on 8 threads, one
detailed route at a time. The first stage (``flow/eco_function.tcl``) adds the logic of bit 30, the
second (``flow/eco_hold.tcl``) raises hold at FF from the input ports. The second was tried on the
2.0 database itself, since the first had not yet written one. Neither stage ended with a database:
each stops when the router leaves markers, and it left some after every attempt. No sign-off run of
release 2.1's layout was made, so release 2.1 has no figures of its own yet.

Logic difference
----------------

``scripts/eco_difference.py`` compares the patched RTL's synthesized netlist (``make eco-synth``)
with the netlist of the start database, by register, port and macro pin names:

::

   patched: 61252 cells, start: 62460 cells
   new registers: 10
   sinks to reconnect: 8
     rec_data[30]: reaches a new register, joins at _105090_/A
     egress.g_buffer\[0\].memory.fine.memory/wdata_in[30]: reaches a new register, ...
   cells: 48 (2 AND2, 4 AO21, 4 AOI21, 3 BUF, 9 INV, 9 NAND2, 3 NOR2, 7 OA21, 4 OA211, 1 OAI21, 1 OR2, 1 XNOR2)
   nets: 58 new, 0 start pins given a net
   copied cells that repeat a start cell on the same inputs: 6

The eight sinks are the four output buffers of ``rec_data`` bits 30, 94, 158 and 222, which release
2.0 drives from a tie cell, and the bit-30 write data of the four record buffer macros. The change
thus derives 58 cells (10 flops and 48 gates) and 58 new nets. Six of the copied gates repeat a start
cell on the same inputs, because the copy stops only at registers, ports and macros.

Placement, clock and scan
-------------------------

The new cells were legalized at most 0.8 um from the centre of their pins, with every start cell
locked. Each new flop joins a clock leaf near it. Three leaf buffers were added to the ungated tree, each
beside an existing leaf buffer and on the same parent net, and they take the ten new flops. The
farthest new flop sits 30.0 um from its leaf buffer. Each new flop goes into a chain of 801 flops, so all 16
chains have 802 after the stage. The stage chose the chains to keep the lengths equal, and not the
nearest chain: four new links are 85 to 109 um long, where the nearest chain flops lie within 2 um.

Detailed routing
----------------

The first stage removed the wires of 264 nets (197 with wires), 158 of them the nets of cells beside
the new ones, and routed again. The router ended each of three attempts with 127 markers. The
second stage, with 41 hold buffers, ended its first trial with 83 markers.

Many of these markers lie far from any new cell and name only unchanged nets, such as the root of
the clock tree and the supply nets. One iteration of ``detailed_route`` on the unchanged release 2.0
database, with no cell or wire changed, reports 68 markers, while the sign-off command finds no
routing or DRC violation in that database (run 13, and the release check of run 14). The router's
own check of a database read back therefore does not tell the ECO's markers from those it finds on
any routed database of this flow. A second trial of the hold stage sorts the markers by their nets.
Its second route attempt left 80 markers, 12 on nets that it routed and 68 on nets left alone, the
count that the unchanged database gives, and its third attempt left the same 80. A third trial,
which leaves a free site on each side of every new buffer and routes again the nets of the cells
within 1 um of each marker, left 2 markers of its own: a short of net _042211_ to VDD on M3 at (8.0,
43.45), at the same place in all three trials, and a short between net6463, the input net of the
buffer on scan_in[10], and net5078 at (129.7, 37.2). The stage stopped on them. The first route
attempt of every trial stopped after about 10 minutes with DRT-1231 on
g_fine[10].bank.newer_address[3]/D, far from the new cells, as in the functional stage.

Hold at the primitive bus
-------------------------

``scripts/input_hold.tcl`` on the release 2.0 database, with the FF corner alone loaded:

::

   FAIL input hold func: 1.12 ps from prim_data[5] to ingress.data[5]$_DFF_P_/D, 588 endpoints from 148 input ports, under 5.0 ps
   FAIL input hold shift: 1.12 ps from prim_data[5] to ingress.data[5]$_DFF_P_/D, 13428 endpoints from 148 input ports, under 5.0 ps

This agrees with the sign-off command's +1.1 ps. The check reads the SPEF before the constraints, as
the sign-off command does, because the port budgets count from the register nearest the mean clock
arrival, and that register depends on the order. Read the other way round, as the flow's own report
does, the reference register is clocked 6.5 ps later and input hold reads 7.6 ps, which is why the
flow's reports never showed the miss. The hold stage aims at 9 ps, the floor of 5 ps and 4 ps for
the last buffer and net into the register, which read up to 3.7 ps slower on placement estimates
than on extracted wires over 64 input paths (median 0.1 ps). The hold stage put one BUFx2_ASAP7_75t_R in front of each of
41 endpoints with less than the stage's margin on the extracted wires, 40 ingress data registers and
one scan input, with estimates of 14.5 to 23.7 ps after the buffer. These estimates were not yet
confirmed on extracted wires.

Not done
--------

No database, GDS or hand-off set of release 2.1 exists yet, and no sign-off run, frozen check,
equivalence check, own check or hand-off check has judged one. The goals of the ECO's configuration
for ``cells_added`` and ``nets_rerouted`` wait for a complete stage. ``make signoff`` has not run
with the ECO stages.
