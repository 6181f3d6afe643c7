set root [file normalize [file join [file dirname [info script]] ..]]
set design $::env(CHECK_DESIGN)
set misses 0

proc miss {text} {
  global misses
  puts "MISS $text"
  incr misses
}

proc pass {text} {
  puts "pass $text"
}

proc read_pin_order {file} {
  set channel [open $file]
  set pins {}
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne ""} {
      lappend pins $line
    }
  }
  close $channel
  if {![llength $pins]} {
    error "$file lists no pins"
  }
  return $pins
}

# Buffers and inverters that repair puts on a net are looked through, so a
# chain or the scan enable is followed to the pins it really reaches.
proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc reached {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc overlap {a b} {
  return [expr {[$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]}]
}

if {[catch {
  if {[file extension $design] eq ".odb"} {
    read_db $design
  } else {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
    foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
        asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef fakeregfile_64x64.lef] {
      read_lef $platform_dir/lef/$lef
    }
    read_def $design
  }
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  if {[$core dx] == 0 || [$core dy] == 0} {
    error "the design has no core area"
  }

  # utilization and outline
  set cell_area 0.0
  set macro_area 0.0
  set macros {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      lappend macros $inst
    } elseif {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      # fill and decap cells count as free space
      continue
    } else {
      set cell_area [expr {$cell_area + $area}]
      lappend cells $inst
    }
  }
  set core_width [expr {[$core dx] / double($dbu)}]
  set core_height [expr {[$core dy] / double($dbu)}]
  set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
  puts [format "core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $core_width $core_height $cell_area $macro_area $utilization]
  # The target is 53% on the routed database. Before routing, the clock tree
  # and repair are still to come, so only a core that is already fuller fails.
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    if {abs($utilization - 53.0) > 3.0} {
      miss [format "routed utilization %.1f%% is more than 3 points from 53%%" $utilization]
    } else {
      pass [format "routed utilization %.1f%%, target 53%%" $utilization]
    }
  } elseif {$utilization > 56.0} {
    miss [format "utilization %.1f%% before routing leaves no room for the clock tree and repair" $utilization]
  } else {
    pass [format "utilization %.1f%% before routing" $utilization]
  }
  # The die is the outline that the chip sees in the abstract, so it carries
  # the 1.5:1 ratio. The core inside it is on the row and site grid.
  set die_width [expr {[$die dx] / double($dbu)}]
  set die_height [expr {[$die dy] / double($dbu)}]
  set ratio [expr {$die_width / $die_height}]
  if {abs($ratio / 1.5 - 1.0) > 0.005} {
    miss [format "die outline %.3f x %.3f um is %.4f:1, more than 0.5%% from 1.5:1" $die_width $die_height $ratio]
  } else {
    pass [format "die outline %.3f x %.3f um, %.4f:1, %.1f um2" $die_width $die_height $ratio [expr {$die_width * $die_height}]]
  }
  puts [format "core outline %.3f:1" [expr {$core_width / $core_height}]]

  # macros
  if {[llength $macros] != 22} {
    miss "[llength $macros] macros, not 22"
  }
  set grid [$tech getManufacturingGrid]
  set halo [expr {round(1.0 * $dbu)}]
  set macro_misses 0
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getOrient] ni {R0 MY}} {
      miss "macro $name has orientation [$macro getOrient], not R0 or MY"
      incr macro_misses
    }
    if {![$macro isPlaced]} {
      miss "macro $name is not placed"
      incr macro_misses
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      miss "macro $name lies outside the core"
      incr macro_misses
    }
    foreach coordinate [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      if {$coordinate % $grid} {
        miss "macro $name is off the manufacturing grid"
        incr macro_misses
        break
      }
    }
    foreach other $macros {
      if {$other ne $macro && [overlap $box [$other getBBox]]} {
        miss "macro $name overlaps [$other getName]"
        incr macro_misses
      }
    }
  }
  if {!$macro_misses} {
    pass "macros inside the core, on the grid, R0 or MY, apart"
  }

  # keep-outs
  set intruders 0
  foreach macro $macros {
    set box [$macro getBBox]
    set keepout [odb::Rect x [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    foreach cell $cells {
      if {[overlap [$cell getBBox] $keepout]} {
        if {$intruders < 10} {
          miss "cell [$cell getName] lies in the keep-out of [$macro getName]"
        }
        incr intruders
      }
    }
  }
  if {$intruders} {
    miss "$intruders cells in macro keep-outs"
  } else {
    pass "no cell within 1 um of a macro"
  }

  # pin sides and orders
  set west [read_pin_order $root/constraints/pins_west.txt]
  set east [read_pin_order $root/constraints/pins_east.txt]
  set south {scan_en}
  for {set chain 0} {$chain < 16} {incr chain} {
    lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set sides {}
  foreach pin $west { dict set sides $pin west }
  foreach pin $east { dict set sides $pin east }
  foreach pin $south { dict set sides $pin south }
  dict set sides clk north
  set positions {}
  set pin_misses 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $sides $name]} {
      miss "port $name has no side in the pin plan"
      incr pin_misses
      continue
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
      miss "port $name has no pin"
      incr pin_misses
      continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict set positions $name [list $x $y]
    set side [dict get $sides $name]
    set edge [dict get {west xMin east xMax south yMin north yMax} $side]
    set on_edge [expr {[$box $edge] == [$die $edge]}]
    if {!$on_edge} {
      miss "port $name is not on the $side edge"
      incr pin_misses
    }
  }
  foreach name [dict keys $sides] {
    if {[$block findBTerm $name] eq "NULL"} {
      miss "port $name of the pin plan is missing from the design"
      incr pin_misses
    }
  }
  if {[dict exists $positions clk]} {
    set centre [expr {([$die xMin] + [$die xMax]) / 2}]
    if {abs([lindex [dict get $positions clk] 0] - $centre) > 0.05 * [$die dx]} {
      miss "clk is not at the centre of the north edge"
      incr pin_misses
    }
  }
  foreach order [list $west $east] side {west east} {
    set previous ""
    foreach name $order {
      if {![dict exists $positions $name]} {
        continue
      }
      set y [lindex [dict get $positions $name] 1]
      if {$previous ne "" && $y >= $previous} {
        miss "port $name breaks the $side pin order"
        incr pin_misses
      }
      set previous $y
    }
  }
  if {!$pin_misses} {
    pass "pins on their edges, west and east in the order of the pin files"
  }

  # supply pins
  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
      miss "no supply pin for $net"
      continue
    }
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
    if {[dict keys $layers] ne "M9"} {
      miss "$net pins are on [join [dict keys $layers] {, }], not on M9 alone"
    } else {
      pass "$net pins on M9"
    }
  }

  # routing layers
  set top [$tech findRoutingLayer 7]
  set signal_top [$block getMaxRoutingLayer]
  set clock_top [$block getMaxLayerForClock]
  if {$signal_top <= 0 || $clock_top <= 0} {
    miss "the design holds no routing layer setting"
  } elseif {$signal_top > 7 || $clock_top > 7} {
    miss "signals may route up to routing layer $signal_top and clocks to $clock_top, above [$top getName]"
  } else {
    pass "signals and clocks route on M1 to [[$tech findRoutingLayer $signal_top] getName]"
  }

  # scan chains
  set flops {}
  foreach cell $cells {
    if {[string match SDFH* [[$cell getMaster] getName]]} {
      dict set flops [$cell getName] 0
    }
  }
  set lengths {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      miss "chain $chain has no scan_in net"
      continue
    }
    set net [$scan_in getNet]
    set length 0
    set ended 0
    while {1} {
      set next [reached $net]
      if {[llength $next] == 0 && $length == 0} {
        miss "scan_in\[$chain\] reaches nothing"
        break
      }
      set links {}
      foreach item $next {
        if {[string match *dbBTerm* $item] && [$item getName] eq "scan_out\[$chain\]"} {
          lappend links $item
        } elseif {[string match *dbITerm* $item] && [[$item getMTerm] getName] eq "SI"} {
          lappend links $item
        }
      }
      if {[llength $links] != 1} {
        miss "chain $chain forks or stops after $length flops"
        break
      }
      set link [lindex $links 0]
      if {[string match *dbBTerm* $link]} {
        set ended 1
        break
      }
      set flop [$link getInst]
      set name [$flop getName]
      if {![dict exists $flops $name] || [dict get $flops $name]} {
        miss "chain $chain runs into $name twice or through a flop that is no scan flop"
        break
      }
      dict set flops $name 1
      incr length
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        miss "chain $chain stops at $name"
        break
      }
    }
    if {$ended} {
      lappend lengths $length
    }
  }
  set unchained [dict size [dict filter $flops value 0]]
  if {[llength $lengths] == 16} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    puts "chains of $shortest to $longest flops"
    # An ECO that stitches new flops into their nearest chains sets
    # SCAN_SPREAD, the most by which the longest chain may exceed the shortest.
    set spread 1
    if {[info exists ::env(SCAN_SPREAD)]} {
      set spread $::env(SCAN_SPREAD)
    }
    if {$longest - $shortest > $spread} {
      miss "chains differ by [expr {$longest - $shortest}] flops"
    }
  } else {
    miss "[expr {16 - [llength $lengths]}] of 16 chains do not reach their scan_out"
  }
  if {$unchained} {
    miss "$unchained of [dict size $flops] scan flops are on no chain"
  }
  set enable [$block findBTerm scan_en]
  set enabled {}
  if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
    foreach item [reached [$enable getNet]] {
      if {[string match *dbITerm* $item] && [[$item getMTerm] getName] eq "SE"} {
        dict set enabled [[$item getInst] getName] 1
      }
    }
  }
  set gates 0
  foreach cell $cells {
    if {[string match ICG* [[$cell getMaster] getName]]} {
      incr gates
      if {![dict exists $enabled [$cell getName]]} {
        miss "clock gate [$cell getName] has SE from elsewhere than scan_en"
      }
    }
  }
  if {$gates != 19} {
    miss "$gates clock gates, not 19"
  }
  set unenabled 0
  foreach name [dict keys $flops] {
    if {![dict exists $enabled $name]} {
      incr unenabled
    }
  }
  if {$unenabled} {
    miss "$unenabled scan flops have SE from elsewhere than scan_en"
  }
  if {[llength $lengths] == 16 && !$unchained && !$unenabled && $longest - $shortest <= $spread} {
    pass "16 chains, balanced, every scan flop on one, SE from scan_en"
  }
} message]} {
  puts "MISS the check could not run: $message"
  exit 2
}

if {$misses} {
  puts "floorplan check: $misses misses"
  exit 1
}
puts "floorplan check: pass"
