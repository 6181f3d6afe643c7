# Detailed routing of an ECO stage's nets alone, on a routed database.
#
# The router routes every net that is not special, and repairs around each of
# its markers wherever they lie. On release 2.0's database it reports 68
# markers that sign-off does not find (clock wires against the M2 rails), and
# its repair of those moved wires all over the block and ran for over an hour.
# For the router's run, every routed signal net outside the stage's list is
# therefore held: it is made special, with its shapes as special wires, which
# the router reads as fixed. After the run the special wires go and the flag
# is cleared, each held net's wiring is compared with what it was, and a held
# net whose wiring changed stops the stage. Since the router does not check
# every rule against fixed wires, an attempt that leaves no router marker is
# checked again in a new session with every net restored (eco_check_faults),
# and the held nets that a fault names are routed in the next attempt.

# the shapes of a net's wiring, each as a list: layer or via name, box or origin
proc eco_wire_shapes {wire} {
  set shapes {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  odb::dbWirePathItr_begin $paths $wire
  while {[odb::dbWirePathItr_getNextPath $paths $path]} {
    while {[odb::dbWirePathItr_getNextShape $paths $path_shape]} {
      if {[llength $shapes] > 100000} {
        error "wire of [[$wire getNet] getName] does not end"
      }
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set kind tech
        if {$via eq "NULL"} {
          set via [$shape getVia]
          set kind block
        }
        lappend shapes [list via $kind $via {*}[$shape getViaXY]]
      } else {
        lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# a shape list in names only, for comparing before and after
proc eco_wire_print {shapes} {
  set printed {}
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - kind via x y
      lappend printed [list [$via getName] $x $y]
    } else {
      lassign $shape - layer x0 y0 x1 y1
      lappend printed [list [$layer getName] $x0 $y0 $x1 $y1]
    }
  }
  return [lsort $printed]
}

# Whether a shape of the list on M1 or M2, or a via whose bottom layer is M1,
# meets a box of the dict $near_rows (row to boxes).
proc eco_shapes_near {shapes near_rows row_height reach} {
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - kind via x y
      if {[[$via getBottomLayer] getRoutingLevel] != 1} {
        continue
      }
      set x0 [expr {$x - $reach}]
      set y0 [expr {$y - $reach}]
      set x1 [expr {$x + $reach}]
      set y1 [expr {$y + $reach}]
    } else {
      lassign $shape - layer x0 y0 x1 y1
      if {[$layer getRoutingLevel] ni {1 2}} {
        continue
      }
    }
    for {set row [expr {$y0 / $row_height}]} {$row * $row_height <= $y1} {incr row} {
      if {![dict exists $near_rows $row]} {
        continue
      }
      foreach box [dict get $near_rows $row] {
        lassign $box bx0 by0 bx1 by1
        if {$x0 <= $bx1 && $x1 >= $bx0 && $y0 <= $by1 && $y1 >= $by0} {
          return 1
        }
      }
    }
  }
  return 0
}

# Hold every routed signal net of the block outside the dict $touched.
# Returns a dict of held net name to its printed wiring and its guides.
#
# A net with a shape on M1 or M2, or a via from M1, within 0.1 um of a new
# cell (the boxes $new_boxes) is not held but routed with its wiring as its
# first route, and its name goes to ::eco_near_nets. The router checks
# neither held wires nor a cell's own shapes, which are both fixed, against
# each other: on a first release 2.1 database sign-off's LVS found four
# shorts of held wires to the pins and inside shapes of new flops, where the
# router had reported none.
proc eco_hold_nets {touched {new_boxes {}}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set row_height [expr {round(0.27 * $units)}]
  set reach [expr {round(0.1 * $units)}]
  set near_rows {}
  foreach box $new_boxes {
    lassign $box x0 y0 x1 y1
    set box [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
    for {set row [expr {[lindex $box 1] / $row_height}]} {$row * $row_height <= [lindex $box 3]} {incr row} {
      dict lappend near_rows $row $box
    }
  }
  set ::eco_near_nets {}
  set held {}
  set odd 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $touched $name] || [$net isSpecial] || [$net getSigType] in {POWER GROUND}
        || [$net getWire] eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    set shapes [eco_wire_shapes $wire]
    if {[dict size $near_rows] && [eco_shapes_near $shapes $near_rows $row_height $reach]} {
      lappend ::eco_near_nets $name
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - kind via x y
        odb::dbSBox_create $swire $via $x $y STRIPE
      } else {
        lassign $shape - layer x0 y0 x1 y1
        # The router reads a special wire's width from its shorter side, which
        # must be even so that the centre line falls on the grid.
        set dx [expr {$x1 - $x0}]
        set dy [expr {$y1 - $y0}]
        if {$dx % 2 && $dy % 2} {
          incr odd
        }
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
      }
    }
    # The router checks a special net's guides against its pins and stops on
    # them (DRT-0218), so they are set aside and put back after the run.
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    # The router's writer removes the wiring of every net, special or not, and
    # writes back only what it routed; the held wiring waits detached.
    [$net getWire] detach
    $net setSpecial
    dict set held $name [list [eco_wire_print $shapes] $guides $wire]
  }
  if {$odd} {
    error "$odd wire shapes have odd sides both ways and cannot be held as special wires"
  }
  puts "nets held for the route: [dict size $held]"
  return $held
}

# Put back the guides that eco_hold_nets set aside.
proc eco_put_guides {net guides} {
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1 congested jumper term
    set new [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $new setIsJumper $jumper
    $new setIsConnectedToTerm $term
  }
}

# Release one held net: it keeps its wiring and its guides, and the router
# takes them as the net's first route, which it mends where a marker lies.
# With the wiring removed, the router stopped on guides that release 2.0 left
# and that no longer reach the net's pins (DRT-0218); guides made from the
# wiring's boxes drove it past 48 GB on a net of 52 pins.
proc eco_release_net {net kept} {
  lassign $kept printed guides wire
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  eco_put_guides $net $guides
  $wire attach $net
}

# Undo the hold, and fail if a held net's wiring differs from its start.
proc eco_restore_nets {held} {
  set block [ord::get_db_block]
  set changed {}
  dict for {name kept} $held {
    lassign $kept printed guides wire
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    eco_put_guides $net $guides
    if {[$net getWire] ne "NULL"} {
      lappend changed $name
      continue
    }
    $wire attach $net
    if {[$net getWire] eq "NULL" || [eco_wire_print [eco_wire_shapes [$net getWire]]] ne $printed} {
      lappend changed $name
    }
  }
  if {[llength $changed]} {
    error "the wiring of [llength $changed] held nets changed, such as [lrange $changed 0 4]"
  }
  puts "held nets restored: [dict size $held], wiring unchanged"
}

# The signal nets of the cells within a row and $reach_um of each cell in
# $insts, of at most $max_pins pins, clock nets aside: a new cell can take
# the access points of its neighbours' pins, and the router then stops on a
# pin that no net in its list reaches (DRT-1231).
proc eco_neighbour_nets {insts reach_um max_pins} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [expr {round(0.27 * $dbu)}]
  set reach [expr {round($reach_um * $dbu)}]
  set rows {}
  foreach inst [$block getInsts] {
    dict lappend rows [expr {[lindex [$inst getLocation] 1] / $row_height}] $inst
  }
  set nets {}
  foreach inst $insts {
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
              && [llength [$net getITerms]] <= $max_pins} {
            dict set nets [$net getName] $net
          }
        }
      }
    }
  }
  return $nets
}

# Markers of the router's report, each as a list of its source names and its
# box in um. The report writes names as the database holds them, backslashes
# included, so its lines are split on spaces rather than read as lists.
proc eco_markers {report} {
  if {![file exists $report]} {
    error "router report $report not found"
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set markers {}
  foreach marker [regexp -all -inline -indices {violation type:} $text] {
    set start [lindex $marker 0]
    if {![regexp -start $start -line {srcs:\s*(.*)$} $text -> sources]
        || ![regexp -start $start {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text \
          -> x0 y0 x1 y1]} {
      error "unread marker at character $start of $report"
    }
    set names {}
    foreach source [split [string trim $sources]] {
      if {![regexp {^(net|inst|obs|pin):(.*)$} $source -> kind name]} {
        error "unread marker source '$source' in $report"
      }
      lappend names [list $kind $name]
    }
    lappend markers [list $names $x0 $y0 $x1 $y1]
  }
  return $markers
}

# The net that a report names: the reports write names as the database holds
# them, or with the backslashes of a bus index, depending on the writer.
proc eco_find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  return $net
}

# The nets that markers release: the signal nets each marker names, and, for
# a marker that comes back within 1 um of one seen in an earlier attempt, the
# nets of at most 20 pins of the standard cells within 1 um of it. Returns
# the dict of released nets (name to net) and the boxes of markers seen.
proc eco_release_for {markers seen_boxes label} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set released {}
  set before $seen_boxes
  foreach marker $markers {
    lassign $marker names x0 y0 x1 y1
    puts "  $label: $names at ($x0, $y0) - ($x1, $y1)"
    foreach source $names {
      lassign $source kind name
      if {$kind eq "net" && [set net [eco_find_net $name]] ne "NULL"} {
        dict set released [$net getName] $net
      }
    }
    set again 0
    foreach box $before {
      lassign $box sx0 sy0 sx1 sy1
      if {$sx0 <= $x1 + 1 && $sx1 >= $x0 - 1 && $sy0 <= $y1 + 1 && $sy1 >= $y0 - 1} {
        set again 1
      }
    }
    lappend seen_boxes [list $x0 $y0 $x1 $y1]
    if {!$again} {
      continue
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {[$box xMax] < ($x0 - 1) * $units || [$box xMin] > ($x1 + 1) * $units
          || [$box yMax] < ($y0 - 1) * $units || [$box yMin] > ($y1 + 1) * $units} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] <= 20} {
          dict set released [[$iterm getNet] getName] [$iterm getNet]
        }
      }
    }
  }
  return [list $released $seen_boxes]
}

# The router checks its wires against held wires, which are fixed to it, but
# not every rule: on a release 2.1 database sign-off found an M5 end-of-line
# fault between a routed net and a held one, where the router had reported no
# marker. With every net restored, the router's own checker (check_drc) runs
# over the parts of the block that the touched nets' wiring reaches, in
# squares of 40 um, each cut down to the touched shapes within it and 1 um
# around them. A fault is a marker that names a net held in the attempt
# together with a touched net or a new cell. Every other marker lies between
# nets that the router saw as its own in the same run, as in release 2.0's
# full route: over the whole of release 2.0's database, which sign-off
# passes, the checker reports 705 markers.
# Returns the faults, in the form of eco_markers.
proc eco_check_faults {touched held_names new_names stage attempt} {
  global build_dir
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set tile [expr {40 * $units}]
  set margin [expr {1 * $units}]
  set started [clock seconds]
  # the box that the touched shapes span in each tile
  set spans {}
  dict for {name net} $touched {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    foreach shape [eco_wire_shapes [$net getWire]] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - kind via x y
        set box [list $x $y $x $y]
      } else {
        lassign $shape - layer x0 y0 x1 y1
        set box [list $x0 $y0 $x1 $y1]
      }
      lassign $box x0 y0 x1 y1
      set x0 [expr {$x0 - $margin}]
      set y0 [expr {$y0 - $margin}]
      set x1 [expr {$x1 + $margin}]
      set y1 [expr {$y1 + $margin}]
      for {set tx [expr {$x0 / $tile}]} {$tx * $tile <= $x1} {incr tx} {
        for {set ty [expr {$y0 / $tile}]} {$ty * $tile <= $y1} {incr ty} {
          set cx0 [expr {max($x0, $tx * $tile)}]
          set cy0 [expr {max($y0, $ty * $tile)}]
          set cx1 [expr {min($x1, ($tx + 1) * $tile)}]
          set cy1 [expr {min($y1, ($ty + 1) * $tile)}]
          if {[dict exists $spans "$tx $ty"]} {
            lassign [dict get $spans "$tx $ty"] sx0 sy0 sx1 sy1
            set cx0 [expr {min($cx0, $sx0)}]
            set cy0 [expr {min($cy0, $sy0)}]
            set cx1 [expr {max($cx1, $sx1)}]
            set cy1 [expr {max($cy1, $sy1)}]
          }
          dict set spans "$tx $ty" [list $cx0 $cy0 $cx1 $cy1]
        }
      }
    }
  }
  set held {}
  foreach name $held_names {
    dict set held $name 1
  }
  set new {}
  foreach name $new_names {
    dict set new $name 1
  }
  set faults {}
  set seen {}
  set markers 0
  set index 0
  dict for {key box} $spans {
    incr index
    set report $build_dir/reports/${stage}_check${attempt}_$index.rpt
    file delete $report
    drt::check_drc -box $box -output_file $report
    foreach marker [eco_markers $report] {
      incr markers
      if {[dict exists $seen $marker]} {
        continue
      }
      dict set seen $marker 1
      set names [lindex $marker 0]
      set names_held 0
      set names_touched 0
      foreach source $names {
        lassign $source kind name
        if {$kind eq "net" && [set net [eco_find_net $name]] ne "NULL"} {
          if {[dict exists $held [$net getName]]} {
            incr names_held
          } elseif {[dict exists $touched [$net getName]]} {
            incr names_touched
          }
        } elseif {$kind eq "inst" && [dict exists $new [string map {\\ {}} $name]]} {
          incr names_touched
        }
      }
      if {$names_held && $names_touched} {
        lappend faults $marker
      }
    }
  }
  puts "check over [dict size $spans] boxes ([expr {[clock seconds] - $started}] s): $markers markers, [llength $faults] faults"
  return $faults
}

# One route attempt on the nets of the dict $touched (name to net), whose
# wires the stage has removed, with every other routed net held. A marker
# releases the held signal nets that it names, which the next attempt may
# route again; a marker that comes back in the same place releases the nets
# of the cells within 1 um of it as well. A pin without access point
# (DRT-1231) releases the nets of its cell. The attempt stops after 10 of the
# router's iterations, since on this database a marker against a held wire
# stayed through all 64. Returns the markers left, the dict of touched nets
# and the boxes of the markers seen so far.
proc eco_route_attempt {touched seen_boxes stage log attempt new_boxes new_names} {
  global build_dir
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set report $build_dir/reports/${stage}_drc.rpt
  set_routing_layers -signal M2-M7 -clock M4-M7
  # Access points that an earlier route stored point the router's writer
  # at pins of held nets that it no longer computes (DRT-0300), so they are
  # removed and found again.
  foreach access_point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $access_point
  }
  set held [eco_hold_nets $touched $new_boxes]
  set held_names [dict keys $held]
  foreach name $::eco_near_nets {
    dict set touched $name [$block findNet $name]
  }
  puts "nets beside new cells routed with their wiring as a first route: [llength $::eco_near_nets]"
  set started [clock seconds]
  set failed [catch {detailed_route -output_drc $report -droute_end_iter 10 -verbose 1} message]
  set released {}
  if {$failed} {
    # The error names only its code; the pin stands in the session's log.
    set text ""
    if {[file exists $log]} {
      set channel [open $log]
      set text [read $channel]
      close $channel
    }
    set found [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $text]
    if {![llength $found]} {
      eco_restore_nets $held
      error "detailed route attempt $attempt: $message"
    }
    set inst [$block findInst [lindex $found end-1]]
    puts "detailed route attempt $attempt stopped after [expr {[clock seconds] - $started}] s: $message,\
      on [lindex $found end-1]/[lindex $found end]"
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set released [[$iterm getNet] getName] [$iterm getNet]
      }
    }
    set left [list "no access point on [lindex $found end-1]/[lindex $found end]"]
  } else {
    set left [eco_markers $report]
    puts "router markers after attempt $attempt ([expr {[clock seconds] - $started}] s): [llength $left]"
    lassign [eco_release_for $left $seen_boxes "marker"] released seen_boxes
  }
  set count 0
  dict for {name net} $released {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[dict exists $held $name]} {
      eco_release_net $net [dict get $held $name]
      dict unset held $name
      incr count
    }
    dict set touched $name $net
  }
  eco_restore_nets $held
  if {[llength $left]} {
    puts "nets released for the next attempt: $count, touched now: [dict size $touched]"
  }
  return [list $left $touched $seen_boxes $held_names]
}

# The check of an attempt that left no router marker, in a session of its own
# (flow/eco_route_check.tcl) on the attempt's database: in the attempt's
# session the checker saw the held nets as the router had read them, special,
# and found no fault where a new session found the one that sign-off reported.
# A fault releases the nets it names, which the next attempt routes with
# their wiring as a first route. Updates the attempt's touched nets, markers
# left and boxes seen.
proc eco_check_attempt {dir stage attempt} {
  set block [ord::get_db_block]
  source $dir/touched$attempt.tcl
  source $dir/held$attempt.tcl
  source $dir/new.tcl
  set touched {}
  foreach name $touched_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "touched net $name is not in the design"
    }
    dict set touched $name $net
  }
  set left [eco_check_faults $touched $held_names $new_names $stage $attempt]
  lassign [eco_release_for $left $seen_boxes "check fault"] released seen_boxes
  set count 0
  dict for {name net} $released {
    if {[$net getSigType] ni {POWER GROUND} && ![dict exists $touched $name]} {
      dict set touched $name $net
      incr count
    }
  }
  if {[llength $left]} {
    puts "nets released for the next attempt after the check: $count, touched now: [dict size $touched]"
  }
  set channel [open $dir/touched$attempt.tcl w]
  puts $channel [list set touched_names [dict keys $touched]]
  puts $channel [list set seen_boxes $seen_boxes]
  puts $channel [list set left $left]
  close $channel
}

# The stage's detailed route: each attempt runs in a session of its own
# (flow/eco_route_attempt.tcl), since a second detailed_route in one session
# stopped on guides that the same database passes in a new session
# (DRT-0218). At most four attempts. The stage then ends in a last session,
# $finish_script, on the routed database, with the stage's variables
# $finish_vars (a dict), $left (the markers left) and $touched_names.
proc eco_route_stage {touched stage new_names finish_vars finish_script} {
  global build_dir
  set dir $build_dir/${stage}_route
  file delete -force $dir
  file mkdir $dir
  write_db $dir/attempt0.odb
  set channel [open $dir/touched0.tcl w]
  puts $channel [list set touched_names [dict keys $touched]]
  puts $channel [list set seen_boxes {}]
  puts $channel [list set left {}]
  close $channel
  set channel [open $dir/new.tcl w]
  puts $channel [list set new_names $new_names]
  close $channel
  set flow [file dirname [info script]]
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set ::env(ECO_ROUTE_DIR) $dir
    set ::env(ECO_ROUTE_ATTEMPT) $attempt
    set ::env(ECO_ROUTE_STAGE) $stage
    if {[catch {exec openroad -exit -no_init [file join $flow eco_route_attempt.tcl] > $dir/attempt$attempt.log 2>@1} message]} {
      puts [exec tail -30 $dir/attempt$attempt.log]
      error "route attempt $attempt failed, see $dir/attempt$attempt.log"
    }
    puts [exec grep -E "^(nets held|held nets|nets beside|router markers|  marker:|detailed route attempt|nets released)" \
      $dir/attempt$attempt.log]
    source $dir/touched$attempt.tcl
    if {![llength $left]} {
      if {[catch {exec openroad -exit -no_init [file join $flow eco_route_check.tcl] > $dir/check$attempt.log 2>@1} message]} {
        puts [exec tail -30 $dir/check$attempt.log]
        error "the check of route attempt $attempt failed, see $dir/check$attempt.log"
      }
      puts [exec grep -E "^(check over|  check fault:|nets released)" $dir/check$attempt.log]
      source $dir/touched$attempt.tcl
    }
    if {![llength $left]} {
      break
    }
  }
  set attempt [expr {min($attempt, 4)}]
  eco_finish_stage $stage $dir/attempt$attempt.odb \
    [dict merge $finish_vars [dict create left $left touched_names $touched_names]] $finish_script
}

# The last session of a stage, on database $db, with the variables of the
# dict $finish_vars.
proc eco_finish_stage {stage db finish_vars finish_script} {
  global build_dir
  set dir $build_dir/${stage}_route
  file mkdir $dir
  set channel [open $dir/finish.tcl w]
  dict for {name value} $finish_vars {
    puts $channel [list set $name $value]
  }
  close $channel
  set ::env(ECO_FINISH_DB) $db
  set ::env(ECO_FINISH_VARS) $dir/finish.tcl
  set flow [file dirname [info script]]
  if {[catch {exec openroad -exit -no_init [file join $flow $finish_script] > $dir/finish.log 2>@1} message]} {
    puts [exec cat $dir/finish.log]
    error "the stage's last session failed: see $dir/finish.log"
  }
  puts [exec cat $dir/finish.log]
}

# Fill. The stage removes every fill cell so that new cells find free sites,
# and afterwards puts back each fill cell of its start that no new cell
# overlaps or abuts, under its own name and in its own place (the start's fill
# lay in the gaps between the start's cells, so only new cells can take its
# sites). The gaps left beside the new cells get new fill, named with the
# stage's prefix and of the implant that filler_placement picks for their
# neighbours, so the frozen check's placement item sees only the fill cells
# that gave way.
proc eco_take_fill {fill_masters} {
  set block [ord::get_db_block]
  set fill {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters} {
      lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  remove_fillers
  puts "fill cells taken out: [llength $fill]"
  return $fill
}

proc eco_put_fill {fill fill_masters prefix new_insts} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [expr {round(0.27 * $dbu)}]
  set rows {}
  foreach inst $new_insts {
    set box [$inst getBBox]
    for {set row [expr {[$box yMin] / $row_height}]} {$row * $row_height < [$box yMax]} {incr row} {
      dict lappend rows $row [list [expr {[$box xMin] - 1}] [expr {[$box xMax] + 1}]]
    }
  }
  set masters {}
  foreach name $fill_masters {
    dict set masters $name [$db findMaster $name]
  }
  set kept 0
  set gave_way 0
  foreach entry $fill {
    lassign $entry name master_name x y orient
    set master [dict get $masters $master_name]
    set row [expr {$y / $row_height}]
    if {[dict exists $rows $row]} {
      set x1 [expr {$x + [$master getWidth]}]
      set free 1
      foreach span [dict get $rows $row] {
        lassign $span left right
        if {$left < $x1 && $right > $x} {
          set free 0
          break
        }
      }
      if {!$free} {
        incr gave_way
        continue
      }
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr kept
  }
  filler_placement -prefix $prefix $fill_masters
  set added 0
  foreach inst [$block getInsts] {
    if {[string match ${prefix}* [$inst getName]]} {
      incr added
    }
  }
  puts "fill cells put back: $kept, gave way to new cells: $gave_way, new fill cells: $added"
}
