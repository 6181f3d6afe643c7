source [file join [file dirname [info script]] platform.tcl]

set design $::env(REPORT_DESIGN)
set mode $::env(REPORT_MODE)
read_db $build_dir/$design.odb
set corners {slow fast typical}
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_sdc $constraints_dir/hbin_$mode.sdc
foreach corner $corners {
  read_spef -corner $corner $build_dir/$design.spef
}

# setup at the slow corner, hold at the fast one
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner {slow fast} side {max min} {
  report_checks -path_delay $side -scenes $corner -fields {slew cap fanout} -format full_clock_expanded -digits 1
  report_checks -path_delay $side -scenes $corner -format end -group_path_count 30 -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# worst slew at SS, with its net
sta::redirect_string_begin
report_check_types -max_slew -scenes slow -digits 1
set slew_report [sta::redirect_string_end]
if {![regexp {\n(\S+)\s+[0-9.]+\s+([0-9.]+)\s+[-0-9.]+ \(} $slew_report -> slew_pin slew]} {
  error "no max slew check found"
}
set slew_object [get_pins -quiet $slew_pin]
if {$slew_object eq ""} {
  set slew_object [get_ports $slew_pin]
}
set slew_net [get_nets -of_objects $slew_object]
puts [format "worst slew slow: %s ps at %s on net %s with %d loads" $slew $slew_pin [get_full_name $slew_net] \
  [llength [get_pins -of_objects $slew_net -filter "direction==input"]]]

# clock latency and skew at the registers, and clock-pin slew at every corner
foreach corner $corners {
  report_clock_skew -scenes $corner -digits 1
  report_clock_latency -scenes $corner -digits 1
}
set clock_pins [get_pins -of_objects [all_registers] -filter "is_clock==1"]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  set worst 0.0
  set over 0
  foreach pin $clock_pins {
    set slew [[lindex [$pin vertices] 0] slew_scenes_string rise $scene max 0 1]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > 60} {
      incr over
    }
  }
  puts "clock pin slew $corner: worst $worst ps at $worst_pin, $over of [llength $clock_pins] pins over 60 ps"
}

report_power -scene typical
report_design_area
