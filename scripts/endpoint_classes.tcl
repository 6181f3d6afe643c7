set session_seconds 1800

proc fail {text} {
  puts "FAIL $text"
  exit 1
}

# Classes, first match wins. Each is a start pattern and an end pattern on
# full pin or port names; "port" matches a top-level port.
set classes {
  ports           {port *}
  ports           {* port}
  scan            {* */SI}
  coalescer       {prop.mid*coalescer* *}
  coalescer       {* prop.mid*coalescer*}
  level_to_prop   {level_select.* prop.*}
  level_to_prop   {issue.* prop.*}
  merge_to_write  {g_*bank.* *memory/w*_in*}
  macro_to_read   {*memory/rdata_out* *}
  lane_request    {g_lane* g_*bank.*}
  lane_request    {level_select.* g_lane*}
  lane_request    {issue.* g_lane*}
  lane_return     {g_*bank.* g_lane*}
  lane_return     {g_lane* g_lane*}
  lane_return     {prop.* g_lane*}
  egress          {* egress.*}
  egress          {egress.* *}
  bank_local      {g_*bank.* g_*bank.*}
}

# clock arrival at the register or macro that launches a path, in ps; an
# input port launches at the mean arrival, which its budget counts from
proc launch_arrival {start} {
  if {[get_property $start is_port] eq "1"} {
    return 0.0
  }
  set inst [file dirname [get_full_name $start]]
  foreach name {CLK rclk} {
    set pin [get_pins -quiet $inst/$name]
    if {[llength $pin] == 1} {
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival]} {
        return [expr {$arrival * 1.0}]
      }
    }
  }
  error "no clock arrival at the register of [get_full_name $start]"
}

proc pin_class {start end start_is_port end_is_port} {
  global classes
  foreach {name patterns} $classes {
    lassign $patterns start_pattern end_pattern
    set start_match [expr {$start_pattern eq "port" ? $start_is_port : [string match $start_pattern $start]}]
    set end_match [expr {$end_pattern eq "port" ? $end_is_port : [string match $end_pattern $end]}]
    if {$start_match && $end_match} {
      return $name
    }
  }
  return other
}

# one mode, in a session of its own: the slow corner alone, the extracted
# wires before the SDC, as sign-off reads them
if {[info exists ::env(CLASS_MODE)]} {
  if {[catch {
    set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
    set ::env(FLOW_DIR) [file dirname $::env(CHECK_DESIGN)]
    source $flow_dir/platform.tcl
    set_thread_count 4
    read_db $::env(CHECK_DESIGN)
    set corners slow
    source $flow_dir/corners.tcl
    read_spef -corner slow $::env(CHECK_SPEF)
    set ::clock_tree_built 1
    read_sdc $constraints_dir/hbin_$::env(CLASS_MODE).sdc
    read_spef -corner slow $::env(CHECK_SPEF)

    set period [get_property [lindex [all_clocks] 0] period]
    puts "period $::env(CLASS_MODE): $period ps"
    puts [format "worst setup %s: %.1f ps" $::env(CLASS_MODE) [expr {[sta::worst_slack_cmd max] * 1e12}]]
    set path_ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max 0 -sort_by_slack]
    # Reading an arrival can start a new search, which frees the path ends, so
    # their figures are taken first.
    set found {}
    foreach path_end $path_ends {
      set start [get_property $path_end startpoint]
      set end [$path_end pin]
      lappend found [list [expr {[$path_end slack] * 1e12}] $start [get_full_name $start] [get_full_name $end] \
        [expr {[get_property $start is_port] eq "1"}] [expr {[get_property $end is_port] eq "1"}] \
        [expr {[$path_end target_clk_delay] * 1e12}] [expr {[$path_end data_arrival_time] * 1e12}]]
    }
    set count [llength $path_ends]
    unset path_ends
    set out [open $::env(CLASS_TABLE) w]
    puts $out "slack_ps\tclass\tstart\tend\tlaunch_clock_ps\tcapture_clock_ps\tarrival_ps"
    foreach item $found {
      lassign $item slack start start_name end_name start_is_port end_is_port capture arrival
      set class [pin_class $start_name $end_name $start_is_port $end_is_port]
      puts $out [format "%.2f\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f" $slack $class $start_name $end_name \
        [launch_arrival $start] $capture $arrival]
    }
    close $out
    puts "failing endpoints $::env(CLASS_MODE): $count"
  } message]} {
    puts "could not run: $message"
    exit 1
  }
  exit 0
}

# Every mode in a session of its own, as sign-off times them. The table of each
# mode lists every failing endpoint with its worst path.
foreach name {CHECK_DESIGN CHECK_SPEF CLASS_DIR} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach name {CHECK_DESIGN CHECK_SPEF} {
  if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    fail "$name: $::env($name) not found or empty"
  }
}
file mkdir $::env(CLASS_DIR)
set failed 0
foreach mode {func shift} {
  set ::env(CLASS_MODE) $mode
  set ::env(CLASS_TABLE) [file join $::env(CLASS_DIR) endpoints_$mode.tsv]
  file delete $::env(CLASS_TABLE)
  set status [catch {exec timeout $session_seconds openroad -exit -no_init -threads 4 [info script] 2>@1} output]
  puts [join [lsearch -all -inline -regexp [split $output \n] {^(period|worst setup|failing endpoints|could not)}] \n]
  if {$status || ![regexp -line "^failing endpoints $mode: (\\d+)\$" $output -> count] || ![file isfile $::env(CLASS_TABLE)]} {
    puts [join [lrange [split $output \n] end-10 end] \n]
    puts "FAIL $mode: no endpoint table"
    set failed 1
    continue
  }

  # count, worst slack and worst path of each class
  set rows [lrange [split [string trim [read [set in [open $::env(CLASS_TABLE)]]]] \n] 1 end]
  close $in
  if {[llength $rows] != $count} {
    puts "FAIL $mode: $count endpoints reported, [llength $rows] in the table"
    set failed 1
    continue
  }
  set summary [dict create]
  foreach row $rows {
    lassign [split $row \t] slack class start end launch capture arrival
    if {![string is double -strict $slack]} {
      puts "FAIL $mode: unparsed row $row"
      set failed 1
      break
    }
    if {![dict exists $summary $class]} {
      dict set summary $class [list 0 $slack $start $end $launch $capture $arrival]
    }
    dict set summary $class [lreplace [dict get $summary $class] 0 0 [expr {[lindex [dict get $summary $class] 0] + 1}]]
  }
  puts "classes $mode: class, endpoints, worst slack ps, launch and capture clock ps, data arrival ps, worst path"
  dict for {class figures} $summary {
    lassign $figures count slack start end launch capture arrival
    puts [format "  %-15s %6d %8.1f %7.1f %7.1f %7.1f  %s -> %s" $class $count $slack $launch $capture $arrival $start $end]
  }
}
unset ::env(CLASS_MODE)
if {$failed} {
  exit 1
}
