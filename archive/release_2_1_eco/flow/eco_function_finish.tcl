source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

# The last session of the functional ECO stage (flow/eco_function.tcl), on
# its routed database: fill, supplies, the database, netlist and DEF, the
# extracted wires and the timing of the new logic.
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set netlist_skip [concat TAPCELL_ASAP7_75t_R $fill_cells]

read_db $::env(ECO_FINISH_DB)
source $::env(ECO_FINISH_VARS)
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_sdc $constraints_dir/hbin_func.sdc
set block [ord::get_db_block]
set new_insts {}
foreach name $new_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "new cell $name is not in the routed database"
  }
  lappend new_insts $inst
}
puts "nets routed by the stage: [llength $touched_names]"

eco_put_fill $start_fill $fill_cells ECO_FUNCTION_FILL_ $new_insts
check_placement -verbose
global_connect
set open_supplies 0
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  error "$open_supplies supply pins of new cells are left open"
}

write_db $build_dir/7_1_function.odb
write_def $build_dir/7_1_function.def
write_verilog -remove_cells $netlist_skip $build_dir/7_1_function.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_1_function.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/7_1_function.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

# paths through the new logic
set new_pins {}
foreach name $new_flop_names {
  lappend new_pins [sta::find_pin $name/D]
}
report_checks -path_delay max -to $new_pins -digits 1
report_checks -path_delay min -to $new_pins -digits 1

if {[llength $left]} {
  error "the router left [llength $left] markers: $left (build/eco/reports/7_1_function_drc.rpt)"
}
