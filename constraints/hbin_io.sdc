if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks $clock]
}

# drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The macro views exist at the typical corner only, so their delays and their
# setup and hold checks carry 10%. The late check factor scales the setup
# checks and the early one the hold checks, so both are 1.10.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_*]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]

# primitive bus, west
set_input_delay {*}$outside -max 420 [get_ports {prim_valid prim_data[*] rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {prim_valid prim_data[*] rst_n}]
set_output_delay {*}$outside -max 380 [get_ports prim_ready]
set_output_delay {*}$outside -min 0 [get_ports prim_ready]

# record lanes, east
set_output_delay {*}$outside -max 470 [get_ports {rec_valid[*] rec_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rec_valid[*] rec_data[*]}]
set_input_delay {*}$outside -max 430 [get_ports rec_ready]
set_input_delay {*}$outside -min 0 [get_ports rec_ready]

# scan, south
set scan_budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
