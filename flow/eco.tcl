source [file join [file dirname [info script]] platform.tcl]

# The first of two repair stages on the routed database: new buffers with
# incremental routing for slew, capacitance and hold misses, and supply pins
# that an earlier stage left unconnected. Setup misses are left to the second
# stage, which swaps threshold flavours on the extracted wires of this one.

# Fill cells of every flavour, since a gap beside a cell takes a filler of its
# implant, and the cells that the netlist leaves out.
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set netlist_skip [concat TAPCELL_ASAP7_75t_R $fill_cells]

read_db $build_dir/final.odb
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_sdc $constraints_dir/hbin_func.sdc
foreach corner $corners {
  read_spef -corner $corner $build_dir/final.spef
}
set block [ord::get_db_block]
file mkdir $build_dir/reports

# A net named like an instance has its SPEF nodes read as that instance's
# pins, and goes unannotated. Such a net takes a name of its own.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    puts "net $name renamed ${name}_net"
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Paths from the input ports count as hold misses below 5 ps.
source [file join [file dirname [info script]] input_hold.tcl]
input_hold_margin 13
report_worst_slack -min -digits 1

# The design as routed, to find the nets that the repairs below touch
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set masters {}
set locations {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}
set connections {}
foreach net [$block getNets] {
  dict set connections [$net getName] [net_pins $net]
}

# Cells that the clock tree stage added are dont_touch, and global_connect
# passes them over, so their supply pins are joined here.
set joined 0
foreach inst [$block getInsts] {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch false
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      continue
    }
    switch [[$iterm getMTerm] getSigType] {
      POWER {
        $iterm connect [$block findNet VDD]
        incr joined
      }
      GROUND {
        $iterm connect [$block findNet VSS]
        incr joined
      }
    }
  }
  $inst setDoNotTouch $kept
}
puts "supply pins joined: $joined"

# A register whose clock pin hangs on a trunk net of the tree, beside the
# inputs of up to 15 leaf buffers, gets a clock slew far above the 60 ps that
# the clock pins are held to at the typical corner (87 ps in run 03). Each
# such register gets a leaf buffer of its own beside it, which also brings its
# clock arrival nearer to that of the registers behind the leaf buffers.
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set trunk_registers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      incr buffers
    } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
      lappend registers $iterm
    }
  }
  if {$buffers > 0} {
    lappend trunk_registers {*}$registers
  }
}
# Slew, capacitance and hold misses need new or larger cells, and so new
# wires. Cells that keep their master and place are locked while the new ones
# are legalized, and only the nets whose pins changed or moved are routed
# again. Incremental global routing follows every change from its start. The
# repairs judge the routed nets by their extracted parasitics, read again
# after the start, and the nets that they make by placement estimates, with a
# margin of 10% on slew and capacitance and 5 ps on hold.
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts "misses: $slew_misses slew, $cap_misses capacitance, hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
set reroute [expr {[llength $trunk_registers] > 0 || $slew_misses > 0 || $cap_misses > 0
  || [sta::worst_slack_cmd min] < 0}]

remove_fillers
if {$reroute} {
  set hold_miss [expr {[sta::worst_slack_cmd min] < 0}]
  estimate_parasitics -placement
  global_route -start_incremental
  foreach iterm $trunk_registers {
    set register [$iterm getInst]
    set name [$register getName]
    set buffer [odb::dbInst_create $block $leaf_master ${name}_clock_leaf]
    set net [odb::dbNet_create $block ${name}_clock_leaf_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$register getLocation]
    $buffer setPlacementStatus PLACED
    puts "clock leaf buffer for $name"
  }
  foreach corner $corners {
    read_spef -corner $corner $build_dir/final.spef
  }
  puts "misses on the extracted wires: [sta::max_slew_violation_count] slew,\
    hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  if {$hold_miss} {
    repair_timing -hold -hold_margin 5 -verbose
  }
  if {[info exists ::env(ECO_DRY)]} {
    report_worst_slack -min -digits 1
    puts "slew misses left: [sta::max_slew_violation_count]"
    exit
  }

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]
        || [dict get $locations $name] ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          dict set touched [[$iterm getNet] getName] [$iterm getNet]
        }
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  # A new or moved cell can take the access points of its neighbours' pins,
  # and the router then stops on a pin that no touched net reaches (DRT-1231
  # in run 03). The nets of every cell within a row and 1 um of a new or moved
  # cell are routed again too. Clock nets keep their wires, since rerouted
  # beside the rails they left 95 markers of their own rule in run 04.
  set row_height [expr {round(0.27 * [$block getDbUnitsPerMicron])}]
  set reach [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
  set rows {}
  foreach inst [$block getInsts] {
    dict lappend rows [expr {[lindex [$inst getLocation] 1] / $row_height}] $inst
  }
  set neighbours 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $locations $name] eq [$inst getLocation]} {
      continue
    }
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $row_height}]
    foreach near_row [list [expr {$row - 1}] $row [expr {$row + 1}]] {
      if {![dict exists $rows $near_row]} {
        continue
      }
      foreach other [dict get $rows $near_row] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach} {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}
              && ![dict exists $touched [$net getName]]} {
            dict set touched [$net getName] $net
            incr neighbours
          }
        }
      }
    }
  }
  puts "nets of neighbouring cells: $neighbours"
  set destroyed 0
  dict for {name net} $touched {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "nets touched: [dict size $touched], wires removed: $destroyed"
  global_route -end_incremental
  set_routing_layers -signal M2-M7 -clock M4-M7
  # Should the router still find a pin without access, the wires of that
  # pin's net and of its cell's other nets are removed, and it runs again.
  # Markers left in the router's own report are routed once more from scratch
  # on their nets.
  source [file join [file dirname [info script]] route_check.tcl]
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $build_dir/reports/6_1_eco_drc.rpt -verbose 1} message]} {
      lassign [router_markers $build_dir/reports/6_1_eco_drc.rpt] markers marker_nets
      puts "router markers after attempt $attempt: $markers"
      if {$markers == 0} {
        break
      }
      if {$attempt >= 3} {
        error "the router left $markers markers"
      }
      foreach net $marker_nets {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      continue
    }
    # The error names only its code; the pin stands in the stage's log.
    set log $build_dir/logs/6_1_eco.log
    set text ""
    if {[file exists $log]} {
      set channel [open $log]
      set text [read $channel]
      close $channel
    }
    set found [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $text]
    if {$attempt >= 3 || ![llength $found]} {
      error $message
    }
    set inst_name [lindex $found end-1]
    puts "detailed route attempt $attempt stopped: $message"
    set inst [$block findInst $inst_name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}

# Fill goes in where the repair left gaps. The database and the DEF are
# written before extraction, which drops the router's patches.
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $build_dir/6_1_eco.odb
write_def $build_dir/6_1_eco.def

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_1_eco.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_1_eco.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
