# CLOCK
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their own delays take 10% each way instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64 */fakeram_256x128}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64 */fakeram_256x128}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

set timed_inputs [get_ports {key0_in_* key1_in_* res0_in_* res1_in_* cmd_in_* rsp_in_* core_reset scan_in*}]

# As in functional mode, every output holds its data for 20 ps after the clock and every
# input between tiles counts on it. scan_en comes from the top's port with no such credit.
set_input_delay {*}$core -max 2000 $timed_inputs
set_input_delay {*}$core -min 20 $timed_inputs
set_input_delay {*}$core -max 2000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_output_delay {*}$core -max 2000 [all_outputs]
set_output_delay {*}$core -min -20 [all_outputs]

# TILE NUMBER
# tile_id is tied to a constant at the top and never changes, so it has no budget and no hold
# to protect. It is registered at the pin, and the bound keeps that wire short.
set_max_delay 833 -ignore_clock_latency -from [get_ports tile_id*]
set_false_path -hold -from [get_ports tile_id*]
