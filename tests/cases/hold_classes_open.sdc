create_clock -name clk_core -period 909 [get_ports clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set_input_delay {*}$core 0 [get_ports scan_in]
set_output_delay {*}$core 0 [get_ports scan_out]
