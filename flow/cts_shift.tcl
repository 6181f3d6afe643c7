source [file join [file dirname [info script]] platform.tcl]

read_db $build_dir/4_1_cts.odb
source [file join [file dirname [info script]] corners.tcl]

# The shift mode leaves scan enable free, so its net and the scan paths get
# hold repair here. The mode has a session of its own because a port's input
# delay, once it refers to a register's clock pin, can't be set again for the
# other mode's clock.
set ::clock_tree_built 1
read_sdc $constraints_dir/hbin_shift.sdc
estimate_parasitics -placement
report_worst_slack -min
report_tns -min
report_checks -path_delay min -scenes fast -format end -group_path_count 20 -digits 1

source [file join [file dirname [info script]] input_hold.tcl]
input_hold_margin 16
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
report_tns -min
report_design_area
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -format end -group_path_count 20 -digits 1

write_db $build_dir/4_cts.odb
