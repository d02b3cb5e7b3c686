create_clock -name clk_core -period 909 [get_ports clk_core]
set_input_delay -clock clk_core -max 861.826 [get_ports key2_in_valid]
set_propagated_clock [all_clocks]
