source [file join [file dirname [info script]] platform.tcl]

read_db $build_dir/3_place.odb
source [file join [file dirname [info script]] corners.tcl]
read_sdc $constraints_dir/hbin_func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock buffers are SLVT. With RVT the tree took 453 ps to the last register
# at SS and with LVT 375 ps, against 313 ps in SLVT (run 06).
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]

# Each bank's gate stands at the centre of its registers, so that its tree
# starts where its registers are. The gates are SLVT of size 3, since a gated
# branch is the deepest of the tree and the tree builder balances the ungated
# registers to it. With synthesis's RVT ICGx1 the last register was clocked
# 333 ps after the edge at SS at this stage, with 62 ps of skew, and with the
# SLVT ICGx3 296 ps, with 49 ps (run 10).
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_SL]
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  $gate swapMaster $gate_master
  set x 0
  set y 0
  set registers 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] register_x register_y
      incr x $register_x
      incr y $register_y
      incr registers
    }
  }
  if {$registers > 0} {
    $gate setLocation [expr {$x / $registers}] [expr {$y / $registers}]
  }
}

# The macros' clock pins leave the gated nets before the tree is built, so
# that the tree builder sees only registers behind each gate. A gate that
# clocks macros alone, as the record buffer's does, stands in the middle of
# its macros' clock pins.
set macro_clocks {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set registers 0
  set x 0
  set y 0
  foreach iterm [$gated getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set box [$iterm getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict lappend macro_clocks $gate $iterm
      $iterm disconnect
    } elseif {[$iterm isInputSignal]} {
      incr registers
    }
  }
  if {$registers == 0 && [dict exists $macro_clocks $gate]} {
    set count [llength [dict get $macro_clocks $gate]]
    $gate setLocation [expr {$x / $count}] [expr {$y / $count}]
  }
}
detailed_placement

# Levels are balanced across the gates, and a leaf buffer takes up to 20
# registers within 60 um, which halved the buffers of the stock clustering.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx12f_ASAP7_75t_SL -sink_clustering_enable -sink_clustering_size 20 \
  -sink_clustering_max_diameter 60 -balance_levels -repair_clock_nets -dont_use_dummy_load

# The tree builder puts the registers that its clustering leaves over in a
# bank on one last leaf net, however far apart they stand. In run 07 three
# such nets of fine banks 0, 1 and 5 spanned 102 to 107 um against the 60 um
# asked for, and 4 of their clock pins reached 67 ps of slew at TT against
# 60 ps; this stage's estimate gave the same 67 ps. A leaf net whose registers
# span more than 60 um in x or y is split at the widest gap between them along
# its longer side, again until each part spans 60 um or less. Each new part
# gets a leaf buffer of the first one's size, driven from the same net at the
# same level, at the centre of its registers, and the first buffer moves to
# the centre of the part that it keeps.
set leaf_span [expr {60 * $dbu}]
proc split_leaf {sinks span} {
  foreach axis {0 1} {
    set values [lmap sink $sinks {lindex $sink $axis}]
    set extent($axis) [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  }
  if {$extent(0) <= $span && $extent(1) <= $span} {
    return [list $sinks]
  }
  set axis [expr {$extent(0) >= $extent(1) ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set cut 1
  set widest -1
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  return [concat [split_leaf [lrange $sorted 0 [expr {$cut - 1}]] $span] \
    [split_leaf [lrange $sorted $cut end] $span]]
}
proc sink_centre {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    incr x [lindex $sink 0]
    incr y [lindex $sink 1]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}
set split_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[$iterm isInputSignal]} {
      if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        set leaf 0
      }
      set box [$inst getBBox]
      lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
  if {!$leaf || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]
      || [llength $sinks] < 2} {
    continue
  }
  set parts [split_leaf $sinks $leaf_span]
  if {[llength $parts] == 1} {
    continue
  }
  set source [[$driver findITerm A] getNet]
  set described {}
  set index 0
  foreach part $parts {
    set centre [sink_centre $part]
    lappend described "[llength $part] at [format %.1f [expr {[lindex $centre 0] / double($dbu)}]]"
    if {$index == 0} {
      $driver setLocation {*}$centre
    } else {
      set buffer [odb::dbInst_create $block [$driver getMaster] [$driver getName]_part$index]
      set part_net [odb::dbNet_create $block [$net getName]_part$index]
      $part_net setSigType CLOCK
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $part_net
      foreach sink $part {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $part_net
      }
      $buffer setLocation {*}$centre
      $buffer setPlacementStatus PLACED
    }
    incr index
  }
  incr split_leaves
  puts "leaf net [$net getName] split into [llength $parts]: registers [join $described {, }] um"
}
puts "leaf nets split: $split_leaves"

# An ICGx1 cannot drive the 50 fF of a macro's two clock pins, so each macro
# gets a BUFx12f of its own, beside its clock pins in the channel that they
# face. It hangs on the net that the root buffer of the gate's tree drives,
# which clocks the macro about one leaf stage ahead of the registers behind the
# same gate and covers the macro's input hold. A gate without registers gets
# a root buffer beside it.
set macro_buffers {}
dict for {gate iterms} $macro_clocks {
  set gated [[$gate findITerm GCLK] getNet]
  set loads [lsearch -all -inline -not [$gated getITerms] [$gate findITerm GCLK]]
  if {[llength $loads] == 0} {
    # The net's name differs from the buffer's, or a SPEF reader takes the
    # net's nodes for the buffer's pins.
    set root [odb::dbInst_create $block $buffer_master [$gate getName]_root]
    [$root findITerm A] connect $gated
    set net [odb::dbNet_create $block [$gate getName]_root_clock]
    $net setSigType CLOCK
    [$root findITerm Y] connect $net
    $root setLocation {*}[$gate getLocation]
    $root setPlacementStatus PLACED
  } elseif {[llength $loads] == 1} {
    set root [[lindex $loads 0] getInst]
  } else {
    error "the tree under [$gate getName] has no single root buffer"
  }
  set clock [[$root findITerm Y] getNet]

  set macros {}
  foreach iterm $iterms {
    dict lappend macros [$iterm getInst] $iterm
  }
  dict for {macro pins} $macros {
    set x 0
    set y 0
    foreach iterm $pins {
      set box [$iterm getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $pins]}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $pins]}]
    }
    set outline [$macro getBBox]
    set side [expr {$x < ([$outline xMin] + [$outline xMax]) / 2 ? -1 : 1}]
    set name [$macro getName]
    set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_buffer]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $clock
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
      $iterm connect $net
    }
    $buffer setLocation [expr {$x + $side * 2 * $dbu}] $y
    $buffer setPlacementStatus PLACED
    lappend macro_buffers $buffer
  }
}
puts "macro clock buffers: [llength $macro_buffers]"

# The tree builder leaves a few registers on trunk nets, beside the inputs of
# up to 15 leaf buffers, where their clock slew reached 87 ps at the typical
# corner against a limit of 60 ps (run 03). Each gets a leaf buffer of its own.
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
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
    set name [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $name]} {
      incr buffers
    } elseif {[regexp {^(SDF|DFF)} $name]} {
      lappend registers $iterm
    }
  }
  if {$buffers > 0} {
    lappend trunk_registers {*}$registers
  }
}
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
}
puts "registers on trunk nets given a leaf buffer: [llength $trunk_registers]"

# The clock port sees the driving cell of the constraints. A buffer beside the
# pin takes the roots of both trees off that driver.
set clock_net [$block findNet clk]
set input_net [odb::dbNet_create $block clock_input]
$input_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
  $iterm connect $input_net
}
set input_buffer [odb::dbInst_create $block $buffer_master clock_input_buffer]
[$input_buffer findITerm A] connect $clock_net
[$input_buffer findITerm Y] connect $input_net
set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
$input_buffer setLocation [$pin_box xMin] [expr {[[$block getCoreArea] yMax] - 2 * round(0.27 * $dbu)}]
$input_buffer setPlacementStatus PLACED

source [file join [file dirname [info script]] scan_order.tcl]
restitch_chains

# The new buffers' supply pins join the grid before they are made dont_touch,
# which global_connect passes over.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_placement
foreach buffer $macro_buffers {
  set_dont_touch [get_cells [$buffer getName]]
}

# Port budgets count from the mean clock arrival, so the constraints are read
# again over the built tree.
set ::clock_tree_built 1
read_sdc $constraints_dir/hbin_func.sdc
estimate_parasitics -placement
source [file join [file dirname [info script]] .. scripts clock_tree.tcl]
puts "clock tree before repair"
report_clock_tree {insertion_ps 300 skew_ps 60 port_skew_ps 30}
report_tns
report_wns
report_worst_slack -min

# Hold margin: over run 04's endpoints within 30 ps of a hold miss, extracted
# hold after routing came out 8.1 ps worse than this stage's estimate at the
# first percentile (median 0.0), so 10 ps covers the shift and the ECO stage
# repairs the rest on extracted wires.
repair_timing -setup -verbose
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
puts "clock tree after repair"
report_clock_tree {insertion_ps 300 skew_ps 60 port_skew_ps 30 hold_buffers 1000}
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1
report_checks -path_delay max -scenes slow -format end -group_path_count 20 -digits 1
report_checks -path_delay min -scenes fast -format end -group_path_count 20 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout

write_db $build_dir/4_1_cts.odb
