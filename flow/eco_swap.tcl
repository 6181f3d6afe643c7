source [file join [file dirname [info script]] platform.tcl]

# The second repair stage on the routed database. Setup misses on the
# extracted wires of the first are mended by faster threshold flavours of the
# same cells, which change no wire, so the first stage's SPEF still holds.

set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set netlist_skip [concat TAPCELL_ASAP7_75t_R $fill_cells]

read_db $build_dir/6_1_eco.odb
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_sdc $constraints_dir/hbin_func.sdc
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_1_eco.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

proc slack_ps {side} {
  return [format %.1f [expr {[sta::worst_slack_cmd $side] * 1e12}]]
}

# Setup misses are mended by moving logic cells on the failing paths to a
# faster threshold flavour of the same cell. The flavours share outline and
# pins, so every wire stays where it is and the extracted parasitics still
# hold. Flops and clock cells keep their flavour. If a pass makes hold worse
# below zero, its swaps are taken back, last first, until hold is clean.
proc faster_master {master} {
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base flavour]} {
    return NULL
  }
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TAPCELL|FILLER|DECAP)} $base]} {
    return NULL
  }
  set next [dict get {R L L SL} $flavour]
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
}

# The swap aims 2 ps above zero (in ps, as the reports give it), since sign-off reads the same wires in a
# session of its own and its last slack has differed from this stage's by a
# fraction of a picosecond.
set setup_target 2.0

proc swap_for_setup {} {
  global setup_target
  set block [ord::get_db_block]
  set clock_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set clock_nets [$net getName] 1
    }
  }
  set swapped 0
  set taken_back 0
  for {set pass 1} {$pass <= 8} {incr pass} {
    if {[sta::worst_slack_cmd max] * 1e12 >= $setup_target} {
      break
    }
    set candidates {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $setup_target -sort_by_slack] {
      foreach pin [[$path_end path] pins] {
        # ports have no instance
        if {[catch {[sta::sta_to_db_pin $pin] getInst} inst] || $inst eq "NULL"} {
          continue
        }
        set output_clock 0
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
              && [dict exists $clock_nets [[$iterm getNet] getName]]} {
            set output_clock 1
          }
        }
        if {!$output_clock && [faster_master [$inst getMaster]] ne "NULL"} {
          dict set candidates [$inst getName] $inst
        }
      }
    }
    if {![dict size $candidates]} {
      puts "pass $pass: no cell left to swap on the failing paths"
      break
    }
    set hold_before [sta::worst_slack_cmd min]
    set changes {}
    dict for {name inst} $candidates {
      set old [$inst getMaster]
      set new [faster_master $old]
      replace_cell [get_cells $name] [lindex [get_lib_cells */[$new getName]] 0]
      lappend changes $name [$old getName]
    }
    incr swapped [dict size $candidates]
    if {[sta::worst_slack_cmd min] < 0 && [sta::worst_slack_cmd min] < $hold_before} {
      foreach {name old} [lreverse $changes] {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$old] 0]
        incr taken_back
        if {[sta::worst_slack_cmd min] >= 0} {
          break
        }
      }
    }
    puts "pass $pass: [dict size $candidates] cells to a faster flavour, setup [slack_ps max] ps, hold [slack_ps min] ps"
  }
  puts "cells swapped: $swapped, taken back for hold: $taken_back"
}

swap_for_setup
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
if {[sta::worst_slack_cmd min] < 0} {
  error "hold misses remain: [slack_ps min] ps"
}

# Fill is placed again, since a swapped cell's implant can differ from the
# filler beside it.
remove_fillers
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $build_dir/6_2_eco.odb
write_def $build_dir/6_2_eco.def
write_verilog -remove_cells $netlist_skip $build_dir/6_2_eco.v
file copy -force $build_dir/6_1_eco.spef $build_dir/6_2_eco.spef
