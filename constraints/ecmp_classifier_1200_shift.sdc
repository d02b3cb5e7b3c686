# CLOCKS
# The tester drives both clocks from its shift clock, in phase, so paths between them are timed
# as between two branches of one clock. The lockup latches between the domains cover the skew.
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty 100 [get_clocks clk_reg]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {res* scan_out*}]
set_load 10 [get_ports {reg_ack reg_rdata*}]

# CORE PORTS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set core_inputs [get_ports {key* scan_en scan_in*}]
set core_outputs [get_ports {res* scan_out*}]

set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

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
# own clock. The bound keeps the raw reset within one functional period of the clock it resets.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]

# REGISTER PORT CROSSINGS
# The register port's crossings stay asynchronous by design even with the clocks in phase, so
# they keep the functional bound of one core period and no hold check. The scan paths between
# the domains stay timed.
set request_sync [get_pins {u_reg_file.u_request_sync.first_stage*/D}]
set operands [get_pins {u_reg_file.access_write*/D u_reg_file.access_addr*/D u_reg_file.access_wdata*/D}]
set acknowledge_sync [get_pins {u_reg_port.u_ack_sync.first_stage*/D}]
set read_data [get_pins {u_reg_port.reg_rdata*/D}]

# Request level into its two-flop synchronizer.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_reg] -to $request_sync
set_false_path -hold -from [get_clocks clk_reg] -to $request_sync
# Write flag, address and data, held from before the request and captured one cycle after it is synchronized.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_reg] -to $operands
set_false_path -hold -from [get_clocks clk_reg] -to $operands
# Acknowledge level into its two-flop synchronizer.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_core] -to $acknowledge_sync
set_false_path -hold -from [get_clocks clk_core] -to $acknowledge_sync
# Read data, held while the acknowledgement is high and captured after it is synchronized.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_core] -to $read_data
set_false_path -hold -from [get_clocks clk_core] -to $read_data
