# A chip that times the block flat reads hold inside it 4 to 6 ps worse than
# the block alone, so every path from an input port keeps at least 5 ps at
# sign-off. The repair stages give the clock pins of the registers that the
# ports reach a hold uncertainty above the mode's 8 ps, so that they aim above
# the other paths' margin. The constraints of the mode must be read first;
# reading them again takes the extra uncertainty away.
proc input_hold_margin {uncertainty} {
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

  # Only registers whose hold slack from a port is at most 30 ps get the extra
  # uncertainty, since it holds for every path into them.
  # In the shift mode scan enable reaches every flop, and all of them took the
  # extra margin in a first run, with 488 hold buffers on paths between flops.
  # Names are taken first, since a later search frees the path ends.
  set registers {}
  foreach path_end [find_timing_paths -path_delay min -from $ports -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max 30] {
    dict set registers [file dirname [get_full_name [$path_end pin]]] 1
  }
  set clock_pins {}
  foreach register [dict keys $registers] {
    set pin [get_pins -quiet $register/CLK]
    if {[llength $pin] == 1} {
      lappend clock_pins $pin
    }
  }
  if {![llength $clock_pins]} {
    puts "input hold uncertainty: no register within 30 ps of a hold miss from [llength $ports] input ports"
    return
  }
  set_clock_uncertainty -hold $uncertainty $clock_pins
  puts "input hold uncertainty: $uncertainty ps at [llength $clock_pins] registers behind [llength $ports] input ports"
}
