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

  # names first, since a later search frees the path ends
  set registers {}
  foreach path_end [find_timing_paths -path_delay min -from $ports -group_path_count 1000000 -endpoint_path_count 1] {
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
    error "no register behind the input ports"
  }
  set_clock_uncertainty -hold $uncertainty $clock_pins
  puts "input hold uncertainty: $uncertainty ps at [llength $clock_pins] registers behind [llength $ports] input ports"
}
