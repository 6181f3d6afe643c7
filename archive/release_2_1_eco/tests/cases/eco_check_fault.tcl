# Bad input for the check of flow/eco_route.tcl (eco_check_faults): on
# release 2.0's routed database, the router's checker is run over one square
# of 40 um, and the first marker that names two nets, A and B, is taken. With
# A as the one touched net and every other routed signal net held, that
# marker stands for a wire of the stage against a held wire, and the check
# must report it as a fault that names both nets.
source [file join [file dirname [info script]] .. .. flow platform.tcl]
source [file join [file dirname [info script]] .. .. flow eco_route.tcl]
read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
file mkdir $build_dir/reports
set report $build_dir/reports/eco_check_fails_search.rpt
file delete $report
drt::check_drc -box [list [expr {80 * $units}] [expr {40 * $units}] [expr {120 * $units}] [expr {80 * $units}]] \
  -output_file $report
set pair {}
foreach marker [eco_markers $report] {
  set nets {}
  foreach source [lindex $marker 0] {
    lassign $source kind name
    if {$kind eq "net" && [set net [eco_find_net $name]] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [$net getName]
    }
  }
  if {[llength [lsort -unique $nets]] == 2} {
    set pair [lsort -unique $nets]
    break
  }
}
if {![llength $pair]} {
  puts "FAIL no marker between two signal nets in the searched square, so no bad input"
  exit 1
}
lassign $pair touched_name other
set touched [dict create $touched_name [$block findNet $touched_name]]
set held_names {}
foreach net [$block getNets] {
  if {[$net getName] ne $touched_name && [$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    lappend held_names [$net getName]
  }
}
set faults [eco_check_faults $touched $held_names {} eco_check_fails 1]
foreach fault $faults {
  set names {}
  foreach source [lindex $fault 0] {
    lassign $source kind name
    if {$kind eq "net" && [set net [eco_find_net $name]] ne "NULL"} {
      lappend names [$net getName]
    }
  }
  if {$touched_name in $names && $other in $names} {
    puts "the ECO route's check fails as it should: [llength $faults] faults, such as $fault"
    exit 0
  }
}
puts "FAIL the check passed a marker between touched $touched_name and held $other: faults $faults"
exit 1
