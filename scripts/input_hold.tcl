set hold_floor 5.0
if {[info exists ::env(CHECK_HOLD_FLOOR)]} {
  set hold_floor $::env(CHECK_HOLD_FLOOR)
}
set session_seconds 900

proc fail {text} {
  puts "FAIL $text"
  exit 1
}

foreach name {CHECK_DESIGN CHECK_SPEF} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
  if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    fail "$name: $::env($name) not found or empty"
  }
}
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]

# one mode, as sign-off reads it: the FF corner alone, the extracted wires
# before the SDC, since port budgets count from the register nearest the mean
# clock arrival, and again after it for the port loads
if {[info exists ::env(CHECK_MODE)]} {
  if {[catch {
    set ::env(FLOW_DIR) [file dirname $::env(CHECK_DESIGN)]
    source $flow_dir/platform.tcl
    set_thread_count 4
    read_db $::env(CHECK_DESIGN)
    set corners fast
    source $flow_dir/corners.tcl
    read_spef -corner fast $::env(CHECK_SPEF)
    set ::clock_tree_built 1
    read_sdc $constraints_dir/hbin_$::env(CHECK_MODE).sdc
    read_spef -corner fast $::env(CHECK_SPEF)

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
    set path_ends [find_timing_paths -path_delay min -from $ports -group_path_count 1000000 \
      -endpoint_path_count 1 -sort_by_slack]
    if {![llength $path_ends]} {
      error "no path from an input port"
    }
    set worst [lindex $path_ends 0]
    puts [format "input hold %s: %.2f ps from %s to %s, %d endpoints from %d input ports" $::env(CHECK_MODE) \
      [expr {[$worst slack] * 1e12}] [get_full_name [get_property $worst startpoint]] \
      [get_full_name [$worst pin]] [llength $path_ends] [llength $ports]]
  } message]} {
    puts "could not run: $message"
    exit 1
  }
  exit 0
}

# Sign-off judges the modes apart, and a session holds one SDC, so this script
# runs itself once for each mode. A session that fails, hangs or prints no
# figure fails the check.
set failed 0
foreach mode {func shift} {
  set ::env(CHECK_MODE) $mode
  set status [catch {exec timeout $session_seconds openroad -exit -no_init -threads 4 [info script] 2>@1} output]
  unset ::env(CHECK_MODE)
  set line ""
  regexp -line "^input hold $mode: .*\$" $output line
  if {$status || ![regexp {: ([-0-9.]+) ps from (\S+) to (\S+),} $line -> slack port pin]} {
    puts [join [lrange [split $output \n] end-10 end] \n]
    puts "FAIL $mode: no worst input hold read"
    set failed 1
    continue
  }
  if {![string is double -strict $slack]} {
    puts "FAIL $mode: unparsed slack $slack"
    set failed 1
  } elseif {$slack < $hold_floor} {
    puts "FAIL $line, under $hold_floor ps"
    set failed 1
  } else {
    puts "pass $line"
  }
}
if {$failed} {
  exit 1
}
puts "input hold check: PASS"
