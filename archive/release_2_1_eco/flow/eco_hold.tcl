source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set netlist_skip [concat TAPCELL_ASAP7_75t_R $fill_cells]

# A chip that times the block flat reads hold inside it 4 to 6 ps worse than
# the block alone, so every path from an input port keeps 5 ps. The repair
# aims 4 ps above that, since the new nets are judged by placement estimates.
# On the input paths of release 2.0 the last stage, a buffer and its net into
# the register, read up to 3.7 ps slower on those estimates than on the
# extracted wires, which would show as hold that is not there.
set hold_floor 5.0
set hold_target [expr {$hold_floor + 4.0}]

proc input_ports {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend ports $port
    }
  }
  return $ports
}

# worst hold of each endpoint over the paths from the input ports, in ps
proc input_hold_ends {slack_max} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -from [input_ports] -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $slack_max -sort_by_slack] {
    lappend ends [list [format %.2f [expr {[$path_end slack] * 1e12}]] [get_full_name [$path_end pin]] \
      [get_full_name [get_property $path_end startpoint]]]
  }
  return $ends
}

# Port budgets count from the register whose clock arrival lies nearest the
# mean, which the SDC picks when it is read. Sign-off reads the SDC with the
# extracted wires already loaded and one corner at a time. Read before them,
# the SDC picked a register 6.5 ps later on release 2.0, and the worst input
# hold read 7.6 ps where sign-off has 1.1. The SPEF is read again after the
# SDC so that port loads reach the nets.
set flow_dir [file normalize [file dirname [info script]]]
set eco_script [file join $flow_dir eco_hold.tcl]

proc load_design {design mode corner} {
  global corners constraints_dir flow_dir
  read_db $design.odb
  set corners [list $corner]
  uplevel #0 [list source $flow_dir/corners.tcl]
  read_spef -corner $corner $design.spef
  set ::clock_tree_built 1
  read_sdc $constraints_dir/hbin_$mode.sdc
  read_spef -corner $corner $design.spef
}

# one mode at one corner, in a session of its own
if {[info exists ::env(ECO_HOLD_PASS)]} {
  lassign $::env(ECO_HOLD_PASS) mode corner design
  load_design $design $mode $corner
  if {$corner eq "slow"} {
    puts [format "pass %s slow: setup %.1f ps" $mode [expr {[sta::worst_slack_cmd max] * 1e12}]]
  } else {
    puts [format "pass %s fast: hold %.1f ps" $mode [expr {[sta::worst_slack_cmd min] * 1e12}]]
    set ends [input_hold_ends 1e6]
    if {![llength $ends]} {
      error "no path from an input port"
    }
    foreach end $ends {
      if {[lindex $end 0] < $hold_target} {
        puts "input end [join $end]"
      }
    }
    puts "input worst [join [lindex $ends 0]]"
  }
  exit
}

proc timing_pass {mode corner design} {
  set ::env(ECO_HOLD_PASS) [list $mode $corner $design]
  set output [exec openroad -exit -no_init $::eco_script 2>@1]
  unset ::env(ECO_HOLD_PASS)
  set lines [regexp -all -inline -line {^(?:pass|input) .*$} $output]
  puts [join $lines \n]
  return $lines
}

# The stage's last session (eco_finish_stage in flow/eco_route.tcl), on the
# routed database: fill, the database, netlist and DEF, the extracted wires,
# and setup at the slow corner and hold at the fast one, a session each. The
# database and the DEF are written before extraction, which drops the
# router's patches.
if {[info exists ::env(ECO_FINISH_DB)]} {
  read_db $::env(ECO_FINISH_DB)
  source $::env(ECO_FINISH_VARS)
  set block [ord::get_db_block]
  puts "nets routed by the stage: [llength $touched_names]"
  if {[info exists start_fill]} {
    set added {}
    foreach name $added_names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "new buffer $name is not in the routed database"
      }
      lappend added $inst
    }
    eco_put_fill $start_fill $fill_cells ECO_HOLD_FILL_ $added
  }
  check_placement -verbose
  global_connect

  write_db $build_dir/7_2_hold.odb
  write_def $build_dir/7_2_hold.def
  write_verilog -remove_cells $netlist_skip $build_dir/7_2_hold.v

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/7_2_hold.spef

  set misses {}
  if {[llength $left]} {
    lappend misses "the router left [llength $left] markers: $left (build/eco/reports/7_2_hold_drc.rpt)"
  }
  foreach mode {func shift} {
    foreach corner {slow fast} {
      foreach line [timing_pass $mode $corner $build_dir/7_2_hold] {
        if {[regexp {^pass \S+ slow: setup (\S+) ps} $line -> setup] && $setup < 0} {
          lappend misses "setup $setup ps in $mode"
        }
        if {[regexp {^input worst (\S+) (\S+) (\S+)} $line -> slack pin port] && $slack < $hold_floor} {
          lappend misses "input hold $slack ps in $mode from $port to $pin"
        }
      }
    }
  }
  if {[llength $misses]} {
    error "misses after the repair: [join $misses {, }]"
  }
  exit
}

# start database and SPEF
set start $build_dir/7_1_function
if {[info exists ::env(ECO_HOLD_START)]} {
  set start $::env(ECO_HOLD_START)
}
file mkdir $build_dir/reports

# hold before the repair, func here and shift in a session of its own
load_design $start func fast
set block [ord::get_db_block]
set short {}
foreach end [input_hold_ends $hold_target] {
  lassign $end slack pin
  dict set short $pin $slack
}
puts "input hold func: [join [lindex [input_hold_ends 1e6] 0]]"
foreach line [timing_pass shift fast $start] {
  if {[regexp {^input end (\S+) (\S+)} $line -> slack pin]} {
    if {![dict exists $short $pin] || $slack < [dict get $short $pin]} {
      dict set short $pin $slack
    }
  }
}
puts "endpoints under $hold_target ps in either mode: [dict size $short]"

proc input_slack {pin} {
  set path_ends [find_timing_paths -path_delay min -from [input_ports] -to $pin]
  if {![llength $path_ends]} {
    return ""
  }
  return [expr {[[lindex $path_ends 0] slack] * 1e12}]
}

if {[dict size $short]} {
  # The new nets are estimated from placement and the rest keep their
  # extracted wires. Each register that falls short gets a buffer beside it,
  # and another while its gain in func, added to its worst slack over both
  # modes, stays under the target.
  set start_fill [eco_take_fill $fill_cells]
  estimate_parasitics -placement
  read_spef -corner fast $start.spef
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -start_incremental
  set start_insts [$block getInsts]
  set buffer_cell BUFx2_ASAP7_75t_R
  set added {}
  dict for {name slack} $short {
    set pin [get_pins $name]
    set before [input_slack $pin]
    set location [[[sta::sta_to_db_pin $pin] getInst] getLocation]
    set x [expr {[lindex $location 0] / double([$block getDbUnitsPerMicron])}]
    set y [expr {[lindex $location 1] / double([$block getDbUnitsPerMicron])}]
    for {set count 1} {$count <= 3} {incr count} {
      set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pin -location [list $x $y] \
        -buffer_name hold -net_name hold_net]
      lappend added [sta::sta_to_db_inst $buffer]
      set after [input_slack $pin]
      if {$before eq "" || $slack + $after - $before >= $hold_target} {
        break
      }
    }
    if {$before eq ""} {
      puts "$name: $count buffer, no path in func to judge it by"
    } else {
      puts [format "%s: %d buffer, %.2f ps worst before, %.2f ps estimated" $name $count $slack \
        [expr {$slack + $after - $before}]]
    }
  }
  set added_names [lmap inst $added {$inst getName}]
  puts "buffers added: [llength $added]"

  # Cells of the start stay where they are: only the new buffers are legalized.
  set locked {}
  foreach inst $start_insts {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set wanted {}
  foreach inst $added {
    dict set wanted [$inst getName] [$inst getLocation]
  }
  # A free site each side of a new buffer leaves its neighbours' pins room.
  set_placement_padding -instances $added_names -left 1 -right 1
  detailed_placement
  set_placement_padding -instances $added_names -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $added {
    lassign [dict get $wanted [$inst getName]] x0 y0
    lassign [$inst getLocation] x1 y1
    puts [format "%s at %.2f %.2f, %.2f um from its register" [$inst getName] \
      [expr {$x1 / double([$block getDbUnitsPerMicron])}] [expr {$y1 / double([$block getDbUnitsPerMicron])}] \
      [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([$block getDbUnitsPerMicron])}]]
  }

  # The new buffers' nets are routed; every other net keeps its wiring
  # (flow/eco_route.tcl).
  set touched {}
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "nets touched: [dict size $touched]"
  global_route -end_incremental
  # The route attempts and the stage's end run in sessions of their own
  # (flow/eco_route.tcl); the end is this script's own part above.
  eco_route_stage $touched 7_2_hold $added_names [dict create start_fill $start_fill added_names $added_names] eco_hold.tcl
} else {
  file mkdir $build_dir/7_2_hold_route
  write_db $build_dir/7_2_hold_route/unchanged.odb
  eco_finish_stage 7_2_hold $build_dir/7_2_hold_route/unchanged.odb [dict create left {} touched_names {}] eco_hold.tcl
}

