source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
package require json

# Release 2.1 on the routed database of release 2.0. The logic difference
# that scripts/eco_difference.py derives is added without moving or removing
# any cell of the start, and only the nets that it touches are routed again.

set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set netlist_skip [concat TAPCELL_ASAP7_75t_R $fill_cells]

set start_db $build_dir/6_2_eco.odb
if {[info exists ::env(ECO_START)]} {
  set start_db $::env(ECO_START)
}
set difference_file $build_dir/eco_difference.json
if {[info exists ::env(ECO_DIFFERENCE)]} {
  set difference_file $::env(ECO_DIFFERENCE)
}
set channel [open $difference_file]
set difference [json::json2dict [read $channel]]
close $channel

read_db $start_db
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_sdc $constraints_dir/hbin_func.sdc
foreach corner $corners {
  read_spef -corner $corner [file rootname $start_db].spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build_dir/reports
puts "start: $start_db"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# the start as routed
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set masters {}
set locations {}
set statuses {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}
set connections {}
foreach net [$block getNets] {
  dict set connections [$net getName] [net_pins $net]
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the design"
  }
  return $net
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}

proc new_inst {master_name name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "master $master_name not found"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "cell $name is already in the design"
  }
  return [odb::dbInst_create $block $master $name]
}

# The incremental global route follows every change from here on.
global_route -start_incremental

# new nets, cells and registers
foreach name [dict get $difference nets] {
  if {[$block findNet $name] ne "NULL"} {
    error "net $name is already in the design"
  }
  odb::dbNet_create $block $name
}
set new_insts {}
foreach cell [dict get $difference cells] {
  set inst [new_inst [dict get $cell master] [dict get $cell name]]
  dict for {pin name} [dict get $cell pins] {
    [find_iterm $inst $pin] connect [find_net $name]
  }
  lappend new_insts $inst
}

# Each new register is the scan twin of the synthesized DFFHQNx1, with the
# same QN, as the scan swap stage makes them.
set new_flops {}
foreach register [dict get $difference registers] {
  if {[dict get $register master] ne "DFFHQNx1_ASAP7_75t_R"} {
    error "[dict get $register name] is a [dict get $register master], which has no scan twin"
  }
  set inst [new_inst SDFHx1_ASAP7_75t_R [dict get $register name]]
  foreach pin {D QN} {
    [find_iterm $inst $pin] connect [find_net [dict get $register pins $pin]]
  }
  lappend new_insts $inst
  lappend new_flops $inst
}

foreach entry [dict get $difference attach] {
  set inst [$block findInst [dict get $entry inst]]
  if {$inst eq "NULL"} {
    error "[dict get $entry inst] is not in the design"
  }
  set iterm [find_iterm $inst [dict get $entry pin]]
  if {[$iterm getNet] ne "NULL"} {
    error "[dict get $entry inst]/[dict get $entry pin] is already connected"
  }
  $iterm connect [find_net [dict get $entry net]]
}

# Sinks leave the net that tied them and join the new logic. The tie cells
# stay, since no start cell may go.
foreach sink [dict get $difference sinks] {
  set inst [$block findInst [dict get $sink inst]]
  if {$inst eq "NULL"} {
    error "[dict get $sink inst] is not in the design"
  }
  set iterm [find_iterm $inst [dict get $sink pin]]
  set was [$iterm getNet]
  if {$was eq "NULL" || [$was getName] ne [dict get $sink was]} {
    error "[dict get $sink sink] is not on [dict get $sink was] in the start"
  }
  $iterm disconnect
  $iterm connect [find_net [dict get $sink net]]
}
puts "cells added: [llength $new_insts], [llength $new_flops] of them registers,\
  nets added: [llength [dict get $difference nets]], sinks moved: [llength [dict get $difference sinks]]"

# Each new cell starts at the centre of the pins that it connects to,
# and cells that only meet other new cells follow theirs.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set position {}
for {set pass 0} {$pass < 20} {incr pass} {
  set next {}
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $position [$other_inst getName]]} {
          lassign [dict get $position [$other_inst getName]] x y
        } elseif {[dict exists $locations [$other_inst getName]]} {
          lassign [pin_centre $other] x y
        } else {
          continue
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count > 0} {
      dict set next [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  set position $next
}
set core [$block getCoreArea]
foreach inst $new_insts {
  if {![dict exists $position [$inst getName]]} {
    error "[$inst getName] connects to nothing placed"
  }
  lassign [dict get $position [$inst getName]] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Each new register joins the leaf net of its nearest register on the
# ungated tree (the nets that buffers alone lead to from the clock port), and
# is stitched into the scan chain in front of that register, with its scan
# enable net: both neighbours of the new scan link then share one leaf, as the
# flow's chain order makes them, and the clock tree gains sinks but no cells.
proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}
proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set leaf_registers {}
set pending [list [[$block findBTerm clk] getNet]]
set seen {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      if {[[$inst findITerm Y] getNet] ne "NULL"} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    } elseif {[is_register $inst] && [lsearch -exact $new_flops $inst] < 0} {
      lappend leaf_registers $inst
    }
  }
}
puts "registers on the ungated tree: [llength $leaf_registers]"
set partners {}
foreach flop $new_flops {
  set best ""
  set best_distance 1e18
  foreach register $leaf_registers {
    set distance [distance [$flop getLocation] [$register getLocation]]
    if {$distance < $best_distance} {
      set best $register
      set best_distance $distance
    }
  }
  set leaf [[find_iterm $best CLK] getNet]
  [find_iterm $flop CLK] connect $leaf
  dict set partners $flop $best
  set count 0
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  puts "[$flop getName]: clock from [$leaf getName] ($count sinks now), beside [$best getName],\
    [format %.1f [expr {$best_distance / double($dbu)}]] um away"
}

# Fill makes way for the new cells and is placed again after routing. The
# start cells are locked, so that only the new ones move to legal sites.
proc legalize_new_cells {} {
  global statuses locations
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} {
      $inst setPlacementStatus [dict get $statuses $name]
      if {[$inst getLocation] ne [dict get $locations $name]} {
        error "start cell $name moved"
      }
    }
  }
}
set start_fill [eco_take_fill $fill_cells]
legalize_new_cells
set moved 0.0
foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] x y
  lassign [$inst getLocation] new_x new_y
  set moved [expr {max($moved, (abs($new_x - $x) + abs($new_y - $y)) / double($dbu))}]
}
puts "new cells legalized, at most [format %.1f $moved] um from their pins' centre"

# Scan: each new register stands in the chain in front of the register whose
# leaf it joined. Chain lengths then differ by the new registers that each
# chain took; the ECO's scan check allows that spread and no more.
foreach flop $new_flops {
  set next [dict get $partners $flop]
  set scan_input [find_iterm $next SI]
  set link [$scan_input getNet]
  if {$link eq "NULL"} {
    error "[$next getName] has no scan input net"
  }
  $scan_input disconnect
  [find_iterm $flop SI] connect $link
  $scan_input connect [[find_iterm $flop QN] getNet]
  [find_iterm $flop SE] connect [[find_iterm $next SE] getNet]
  puts "[$flop getName]: scan in front of [$next getName], from [$link getName],\
    enable from [[[find_iterm $flop SE] getNet] getName]"
}
source [file join [file dirname [info script]] scan_order.tcl]
set chains 16
for {set chain 0} {$chain < $chains} {incr chain} {
  set count 0
  set iterm [next_scan_input [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  while {$iterm ne ""} {
    incr count
    set iterm [next_scan_input [[[$iterm getInst] findITerm QN] getNet]]
  }
  puts "chain $chain: $count flops"
}

# Slew and capacitance are repaired on the new logic and on the start nets
# whose pins changed, such as the longer scan links. Every other net of the
# start is dont_touch, and so is every start cell off the changed nets, since
# the repair cannot buffer in front of a dont_touch pin. The copied cells keep
# the small sizes of synthesis: without this repair an INVx1 drove two
# record-buffer macros' write_data[30] at 418 ps of slew against 320 ps. No
# start cell may change its master here, which the check below holds to.
set kept {}
set open_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $connections $name] && [dict get $connections $name] eq [net_pins $net]} {
    dict set kept $net [$net isDoNotTouch]
    $net setDoNotTouch true
  } else {
    dict set open_nets $name 1
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $statuses [$inst getName]]} {
    continue
  }
  set on_open_net 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [dict exists $open_nets [[$iterm getNet] getName]]
        && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      set on_open_net 1
    }
  }
  if {!$on_open_net} {
    dict set kept $inst [$inst isDoNotTouch]
    $inst setDoNotTouch true
  }
}
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10 -verbose
dict for {object state} $kept {
  $object setDoNotTouch $state
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    error "repair changed start cell $name to [[$inst getMaster] getName]"
  }
}
legalize_new_cells
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $statuses [$inst getName]]} {
    lappend new_insts $inst
  }
}
puts "new cells after repair: [llength $new_insts]"

# Nets to route: the new ones and those whose pins changed (sinks that left
# a tie net, scan links, scan enables and clock leaves). Their wires go, and
# every other net keeps its wiring (flow/eco_route.tcl).
set touched {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {POWER GROUND}
      && (![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}
set destroyed 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "nets touched: [dict size $touched], wires removed: $destroyed"
global_route -end_incremental

# The route attempts and the rest of the stage (fill, the database, the
# extracted wires and the reports) each run in a session of their own:
# flow/eco_route_attempt.tcl and flow/eco_function_finish.tcl.
eco_route_stage $touched 7_1_function [lmap inst $new_insts {$inst getName}] [dict create \
  start_fill $start_fill \
  new_names [lmap inst $new_insts {$inst getName}] \
  new_flop_names [lmap inst $new_flops {$inst getName}]] eco_function_finish.tcl
