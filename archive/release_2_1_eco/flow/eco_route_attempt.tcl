source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

# One detailed route attempt of an ECO stage, in a session of its own
# (eco_route_stage in flow/eco_route.tcl): it reads the database and the
# touched nets of the attempt before it, and writes its own.
set dir $::env(ECO_ROUTE_DIR)
set attempt $::env(ECO_ROUTE_ATTEMPT)
set stage $::env(ECO_ROUTE_STAGE)
set before [expr {$attempt - 1}]

read_db $dir/attempt$before.odb
source $dir/touched$before.tcl
set block [ord::get_db_block]
set touched {}
foreach name $touched_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "touched net $name is not in the design"
  }
  dict set touched $name $net
}
source $dir/new.tcl
set new_boxes {}
foreach name $new_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "new cell $name is not in the design"
  }
  set box [$inst getBBox]
  lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
file mkdir $build_dir/reports
lassign [eco_route_attempt $touched $seen_boxes $stage $dir/attempt$attempt.log $attempt $new_boxes $new_names] \
  left touched seen_boxes held_names

write_db $dir/attempt$attempt.odb
set channel [open $dir/touched$attempt.tcl w]
puts $channel [list set touched_names [dict keys $touched]]
puts $channel [list set seen_boxes $seen_boxes]
puts $channel [list set left $left]
close $channel
set channel [open $dir/held$attempt.tcl w]
puts $channel [list set held_names $held_names]
close $channel
