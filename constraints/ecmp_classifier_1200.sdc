# CLOCKS
create_clock -name clk_core -period 833 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_reg -period 4000 [get_ports clk_reg]
set_clock_uncertainty 100 [get_clocks clk_reg]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Functional mode holds scan_en low, so every scan flop takes D and every clock gate follows
# its enable. The shift mode times the scan enable itself.
set_case_analysis 0 [get_ports scan_en]
# The scan inputs reach only SI pins, which no flop selects while scan_en is low. Holding them
# keeps pins that have no functional budget out of this mode.
set_case_analysis 0 [get_ports scan_in*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {res* scan_out*}]
set_load 10 [get_ports {reg_ack reg_rdata*}]

# KEYS AND RESULTS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

set_input_delay {*}$core -max 410 [get_ports key*]
set_input_delay {*}$core -min 0 [get_ports key*]
set_output_delay {*}$core -max 365 [get_ports res*]
set_output_delay {*}$core -min 0 [get_ports res*]

# REGISTER PORT
set reg [at_mean_arrival clk_reg]
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]

set_input_delay {*}$reg -max 2000 $reg_inputs
set_input_delay {*}$reg -min 0 $reg_inputs
set_output_delay {*}$reg -max 2000 $reg_outputs
set_output_delay {*}$reg -min 0 $reg_outputs

# RESETS
# Both resets are asynchronous and reach only reset synchronizers, which release them on their
# own clock. The bound keeps the raw reset within one period of the clock it resets.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]

# CLOCK CROSSINGS
# clk_reg and clk_core are asynchronous. Only the register port crosses, by two-flop
# synchronizers for the request and acknowledgement and by data that they qualify, plus the
# lockup latches of the scan chains, which carry nothing while scan_en is low. Each path is held
# to one core period without clock latency, so that the operands and read data settle before
# the synchronized level that captures them.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# SCAN OUTPUTS
# Nothing samples scan_out in functional mode, which gives it no budget, so the last flops of
# the chains are held to one core period to the pin instead.
set_max_delay 833 -ignore_clock_latency -to [get_ports scan_out*]
