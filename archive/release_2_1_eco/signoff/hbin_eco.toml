include = "signoff/hbin.limits.toml"
design = "eco/design.json"
patience = 4

[files]
synth = "build/eco/synth.v"
odb = "build/eco/7_2_hold.odb"
gds = "build/eco/7_2_hold.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/hbin_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hbin_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after placement; functional mode holds scan_en at 0"

# bits 39:31 of each of the four records are zero by the record format
# (interface specification, section Records)
[[allow]]
what = "constant_output"
names = ["rec_data[31]", "rec_data[32]", "rec_data[33]", "rec_data[34]", "rec_data[35]", "rec_data[36]", "rec_data[37]", "rec_data[38]", "rec_data[39]", "rec_data[95]", "rec_data[96]", "rec_data[97]", "rec_data[98]", "rec_data[99]", "rec_data[100]", "rec_data[101]", "rec_data[102]", "rec_data[103]", "rec_data[159]", "rec_data[160]", "rec_data[161]", "rec_data[162]", "rec_data[163]", "rec_data[164]", "rec_data[165]", "rec_data[166]", "rec_data[167]", "rec_data[223]", "rec_data[224]", "rec_data[225]", "rec_data[226]", "rec_data[227]", "rec_data[228]", "rec_data[229]", "rec_data[230]", "rec_data[231]"]
reason = "bits 39:31 of every record are defined as zero by the record format"

# prim_data bits 125:124 are ignored in a primitive (bits 125:120) and unused in
# a configuration packet, whose opcode is bits 123:120 (interface
# specification, section Packets)
[[allow]]
what = "unread_input"
names = ["prim_data[124]", "prim_data[125]"]
reason = "no packet kind defines these bits; the packet format says they are ignored"

[power]
workload = "test=workload"

# Release 2.1 is an ECO on the routed database of release 2.0. Logic,
# netlist and clock_tree are left out of the frozen items: the logic changes
# by design, and the clock tree gains the new flops as sinks. base_layers and
# layers are left out too, since new cells and wires are the change itself.
[frozen]
start = "build/hbin/6_2_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# The ECO's own targets. No start cell moves. cells_added and nets_rerouted
# are at most twice what the change derives (run record
# 16_release_2_1, section Derivation of the ECO's size): 99 cells (58 from
# the logic difference, 41 hold buffers) and 178 nets (58 new nets of the
# difference, 8 tie nets that lose a sink, 10 scan links, 10 scan enable
# and 10 clock leaf nets that gain a pin, and the 41 new and 41 split nets
# of the hold buffers).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 198

[[goal]]
figure = "nets_rerouted"
max = 356
