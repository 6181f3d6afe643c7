set clock scan_clk
create_clock -name $clock -period 5000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks $clock]
set_clock_uncertainty -hold 8 [get_clocks $clock]

# reset is held inactive while the chains shift, so that the reset tree does not
# disturb the shifted data; scan enable stays free to time its own net, the
# scan-in paths and the capture paths
set_case_analysis 1 [get_ports rst_n]

# Loads. prim_ready carries 4 fF, twice the 2 fF that the specification gives
# it in both modes, so that the shift mode is timed with the heavier load.
set_load 4 [get_ports {scan_out[*]}]
set_load 4 [get_ports prim_ready]
set_load 6 [get_ports {rec_valid[*] rec_data[*]}]

source [file join [file dirname [info script]] hbin_io.sdc]
