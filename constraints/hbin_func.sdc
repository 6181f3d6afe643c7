set clock clk
create_clock -name $clock -period 888 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks $clock]
set_clock_uncertainty -hold 8 [get_clocks $clock]

# scan enable is held low in functional mode, so shift paths are timed only in
# the shift mode
set_case_analysis 0 [get_ports scan_en]

# loads
set_load 4 [get_ports {scan_out[*]}]
set_load 2 [get_ports prim_ready]
set_load 6 [get_ports {rec_valid[*] rec_data[*]}]

source [file join [file dirname [info script]] hbin_io.sdc]
