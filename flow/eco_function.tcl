source [file join [file dirname [info script]] platform.tcl]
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

# Each new register joins the nearest leaf net of the ungated tree, the nets
# that buffers alone lead to from the clock port, if its leaf clocks fewer
# than 20 registers, the clustering size of the clock tree stage, and its leaf
# buffer stands within 30 um, half the span that a leaf may have. Otherwise
# it gets a leaf buffer of its own, a copy of the nearest leaf buffer on the
# same driving net, which the new registers after it may join.
proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}
proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set leaves {}
set pending [list [[$block findBTerm clk] getNet]]
set seen {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set registers 0
  set driver ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      if {[[$inst findITerm Y] getNet] ne "NULL"} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    } elseif {[is_register $inst]} {
      incr registers
    }
  }
  if {$registers > 0 && $driver ne ""} {
    dict set leaves [$net getName] [list $net $driver $registers]
  }
}
puts "leaf nets of the ungated tree: [dict size $leaves]"
set leaf_size 20
set leaf_reach [expr {30 * $dbu}]
proc nearest_leaf {location with_room} {
  global leaves leaf_size
  set best ""
  set best_distance 1e18
  dict for {name leaf} $leaves {
    lassign $leaf net driver registers
    if {$with_room && $registers >= $leaf_size} {
      continue
    }
    set distance [distance $location [$driver getLocation]]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}
proc join_leaf {flop name distance} {
  global leaves dbu
  lassign [dict get $leaves $name] net driver registers
  [find_iterm $flop CLK] connect $net
  dict set leaves $name [list $net $driver [expr {$registers + 1}]]
  puts "[$flop getName]: clock from $name, [expr {$registers + 1}] registers,\
    [format %.1f [expr {$distance / double($dbu)}]] um from [$driver getName]"
}
set new_leaves {}
foreach flop $new_flops {
  lassign [nearest_leaf [$flop getLocation] 1] name distance
  if {$name eq "" || $distance > $leaf_reach} {
    lassign [nearest_leaf [$flop getLocation] 0] model
    lassign [dict get $leaves $model] model_net model_driver
    set index [expr {[llength $new_leaves] + 1}]
    set buffer [new_inst [[$model_driver getMaster] getName] [$model_driver getName]_eco$index]
    set net [odb::dbNet_create $block ${model}_eco$index]
    $net setSigType CLOCK
    [find_iterm $buffer A] connect [[find_iterm $model_driver A] getNet]
    [find_iterm $buffer Y] connect $net
    $buffer setLocation {*}[$flop getLocation]
    $buffer setPlacementStatus PLACED
    lappend new_insts $buffer
    lappend new_leaves $buffer
    dict set leaves [$net getName] [list $net $buffer 0]
    puts "leaf buffer [$buffer getName] beside [$model_driver getName],\
      on [[[find_iterm $model_driver A] getNet] getName]"
    set name [$net getName]
    set distance 0
  }
  join_leaf $flop $name $distance
}

# A new leaf buffer stands at the centre of its registers.
foreach buffer $new_leaves {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[find_iterm $buffer Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  set centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  $buffer setLocation {*}$centre
  dict set position [$buffer getName] $centre
  puts "leaf buffer [$buffer getName]: $count registers"
}

# Fill makes way for the new cells and is placed again after routing. The
# start cells are locked, so that only the new ones move to legal sites.
remove_fillers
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
set moved 0.0
foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] x y
  lassign [$inst getLocation] new_x new_y
  set moved [expr {max($moved, (abs($new_x - $x) + abs($new_y - $y)) / double($dbu))}]
}
puts "new cells legalized, at most [format %.1f $moved] um from their pins' centre"

# The chains as stitched, each traced from its scan input. The new
# registers go to the chains that keep every chain within one flop of the
# others, each nearest its closest flop, and stand in front of that flop.
source [file join [file dirname [info script]] scan_order.tcl]
set chains 16
set chain_flops {}
set total [llength $new_flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops {}
  set iterm [next_scan_input [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  while {$iterm ne ""} {
    lappend flops [$iterm getInst]
    set iterm [next_scan_input [[[$iterm getInst] findITerm QN] getNet]]
  }
  lappend chain_flops $flops
  incr total [llength $flops]
}
set longest [expr {($total + $chains - 1) / $chains}]
set pairs {}
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  for {set chain 0} {$chain < $chains} {incr chain} {
    set nearest ""
    set nearest_distance 1e18
    foreach other [lindex $chain_flops $chain] {
      lassign [$other getLocation] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance < $nearest_distance} {
        set nearest $other
        set nearest_distance $distance
      }
    }
    lappend pairs [list $nearest_distance $flop $chain $nearest]
  }
}
set room {}
for {set chain 0} {$chain < $chains} {incr chain} {
  dict set room $chain [expr {$longest - [llength [lindex $chain_flops $chain]]}]
}
# Every SE net carries scan_en, and one that a new register joins is routed
# again whole. A new register takes the SE net of an earlier one if a pin of
# it lies within 20 um, and that of the flop behind it otherwise.
set enable_nets {}
set enable_reach [expr {20 * $dbu}]
proc scan_enable {flop next} {
  global enable_nets enable_reach
  foreach net $enable_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $flop && [distance [$flop getLocation] [[$iterm getInst] getLocation]] <= $enable_reach} {
        return $net
      }
    }
  }
  set net [[find_iterm $next SE] getNet]
  lappend enable_nets $net
  return $net
}
set stitched {}
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair distance flop chain next
  if {[dict exists $stitched $flop] || [dict get $room $chain] <= 0} {
    continue
  }
  set scan_input [find_iterm $next SI]
  set link [$scan_input getNet]
  $scan_input disconnect
  [find_iterm $flop SI] connect $link
  $scan_input connect [[find_iterm $flop QN] getNet]
  [find_iterm $flop SE] connect [scan_enable $flop $next]
  dict set stitched $flop $chain
  dict incr room $chain -1
  puts "[$flop getName]: chain $chain, in front of [$next getName],\
    [format %.1f [expr {$distance / double($dbu)}]] um away, enable from [[[find_iterm $flop SE] getNet] getName]"
}
if {[dict size $stitched] != [llength $new_flops]} {
  error "only [dict size $stitched] of [llength $new_flops] new registers found a chain"
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set before [llength [lindex $chain_flops $chain]]
  puts "chain $chain: $before flops, now [expr {$longest - [dict get $room $chain]}]"
}

# nets to route: new ones, those whose pins changed, and those of the cells
# within a row and 1 um of a new cell, whose pin access a new cell can take
set touched {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set touched [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set row_height [expr {round(0.27 * $dbu)}]
set reach [expr {round(1.0 * $dbu)}]
set rows {}
foreach inst [$block getInsts] {
  dict lappend rows [expr {[lindex [$inst getLocation] 1] / $row_height}] $inst
}
set neighbours 0
foreach inst $new_insts {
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
set destroyed 0
dict for {name net} $touched {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "nets touched: [dict size $touched], $neighbours of them beside new cells, wires removed: $destroyed"
global_route -end_incremental
set_routing_layers -signal M2-M7 -clock M4-M7

# The router's report holds markers of the start's wiring too: a detailed
# route of the unchanged start leaves 68 of them, on nets that this stage
# never touches. Markers count as the stage's when they name a touched net or
# a new cell. Those are routed once more on their nets while their count
# falls. Should the router find a pin without access, the wires of that pin's
# cell are removed and it runs again. The stage writes its database even with
# markers of its own left, so that they can be looked at, and fails at its end.
proc own_markers {report touched new_names} {
  if {![file exists $report]} {
    error "router report $report not found"
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set total [regexp -all {violation type:} $text]
  set own 0
  set nets {}
  set block [ord::get_db_block]
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:\s*(.*)$} $text] {
    set mine 0
    foreach source $sources {
      regexp {^(net|inst):(.*)$} $source -> kind name
      if {($kind eq "net" && [dict exists $touched $name]) || ($kind eq "inst" && [dict exists $new_names $name])} {
        set mine 1
      }
    }
    if {!$mine} {
      continue
    }
    incr own
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set nets $name $net
        }
      }
    }
  }
  return [list $total $own [dict values $nets]]
}
set new_names {}
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set drc_report $build_dir/reports/7_1_function_drc.rpt
set markers -1
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
    set previous $markers
    lassign [own_markers $drc_report $touched $new_names] total markers marker_nets
    puts "router markers after attempt $attempt: $total, $markers of them on touched nets or new cells"
    if {$markers == 0 || $attempt >= 3 || ($previous >= 0 && $markers >= $previous)} {
      break
    }
    foreach net $marker_nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set touched [$net getName] $net
    }
    continue
  }
  # The error names only its code; the pin stands in the stage's log.
  set log $build_dir/logs/7_1_function.log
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
      dict set touched [$net getName] $net
    }
  }
}

filler_placement $fill_cells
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
foreach flop $new_flops {
  lappend new_pins [sta::find_pin [$flop getName]/D]
}
report_checks -path_delay max -to $new_pins -digits 1
report_checks -path_delay min -to $new_pins -digits 1

if {$markers > 0} {
  error "the router left $markers markers on touched nets or new cells, listed in $drc_report"
}
