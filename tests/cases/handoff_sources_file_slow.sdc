create_clock -name clk_core -period 909 [get_ports clk_core]
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk_core] -max 580 [get_ports key0_in_valid]
