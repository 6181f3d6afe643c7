source [file join [file dirname [info script]] platform.tcl]

read_db $build_dir/4_cts.odb
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_sdc $constraints_dir/hbin_func.sdc

# Signals route on M2 to M7 and clocks on M4 to M7. M1 carries the cells' pins
# and rails only.
set_global_routing_layer_adjustment M2-M7 0.25
file mkdir $build_dir/reports
global_route -congestion_report_file $build_dir/reports/5_1_grt_congestion.rpt -verbose

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
report_tns -min

# Repair with global route parasitics. In run 03, four high-fanout nets
# met the 320 ps slew limit on these estimates and missed it by up to 10% once extracted,
# and detailed routing cost about 10 ps of setup slack beyond these estimates,
# so slew keeps a margin of 20% and setup one of 10 ps.
# The placement and global route estimates miss the resistance of a net with
# many loads in a small area. In run 10 a net of 115 loads, estimated at 141 ps,
# reached 321 ps on its extracted wires against the slew limit of 320 ps, and
# the repair that followed routed the block again. Repair therefore splits any
# net of more than 64 loads. The limit is set for repair only and is not part
# of the constraints. The split leaves its new buffers at the smallest size, so
# repair runs a second time to size them for slew (in run 12 a BUFx2 drove 64
# loads at 414 ps after the first pass).
set_max_fanout 64 [current_design]
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10 -verbose
repair_design -slew_margin 20 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 10 -verbose
source [file join [file dirname [info script]] input_hold.tcl]
input_hold_margin 16
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_grt_congestion_repaired.rpt

check_placement -verbose
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
report_tns -min
report_design_area
report_clock_skew
report_clock_skew -hold
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1
report_checks -path_delay max -scenes slow -format end -group_path_count 20 -digits 1
report_checks -path_delay min -scenes fast -format end -group_path_count 20 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout

# A slew miss left here sends the ECO stage into a new route after detailed
# routing, so the stage stops instead.
set slew_misses [sta::max_slew_violation_count]
if {$slew_misses > 0} {
  error "$slew_misses pins miss the slew limit after repair"
}

# The technology LEF of this kit has no antenna rules, so the check has
# nothing to find.
check_antennas -report_file $build_dir/reports/5_1_grt_antennas.rpt

write_db $build_dir/5_1_grt.odb
