# CLOCK
create_clock -name clk_core -period 833 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their own delays take 10% each way instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64 */fakeram_256x128}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64 */fakeram_256x128}]

# MODE
# Functional mode holds scan_en low, so every scan flop takes D and every clock gate follows
# its enable. The shift mode times the scan enable itself.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# Every chain hop is one tile width plus a 12 um channel in one cycle. Of the 803 ps left after
# uncertainty, the tile side that crosses the tile gets 460 ps, the side that meets a register at
# the pin 263 ps, and the channel 80 ps. For hold, every tile output holds its data for 20 ps
# after the clock, and every tile input counts on those 20 ps.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

set registered_inputs [get_ports {key0_in_* key1_in_* cmd_in_* core_reset}]
set crossing_outputs [get_ports {key0_out_* key1_out_* cmd_out_*}]
set crossing_inputs [get_ports {res0_in_* res1_in_* rsp_in_*}]
set registered_outputs [get_ports {res0_out_* res1_out_* rsp_out_*}]

set_input_delay {*}$core -max 540 $registered_inputs
set_input_delay {*}$core -min 20 $registered_inputs
set_output_delay {*}$core -max 343 $crossing_outputs
set_output_delay {*}$core -min -20 $crossing_outputs

set_input_delay {*}$core -max 343 $crossing_inputs
set_input_delay {*}$core -min 20 $crossing_inputs
set_output_delay {*}$core -max 540 $registered_outputs
set_output_delay {*}$core -min -20 $registered_outputs

# The chain from tile 3 to tile 4 crosses the whole top, so the scan pins leave the top 353 ps
# for its wire and keep 250 ps for the last flop and 200 ps for the first.
set_input_delay {*}$core -max 603 [get_ports scan_in*]
set_input_delay {*}$core -min 20 [get_ports scan_in*]
set_output_delay {*}$core -max 553 [get_ports scan_out*]
set_output_delay {*}$core -min -20 [get_ports scan_out*]

# TILE NUMBER
# tile_id is tied to a constant at the top and never changes, so it has no budget and no hold
# to protect. It is registered at the pin, and the bound keeps that wire short.
set_max_delay 833 -ignore_clock_latency -from [get_ports tile_id*]
set_false_path -hold -from [get_ports tile_id*]
