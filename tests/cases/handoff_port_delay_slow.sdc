# The tile's slow hand-off constraints with the maximum output delay of res0_out_group[2] raised by 20 ps.
# CLOCK
create_clock -name clk_core -period 909 [get_ports clk_core]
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
# Every chain hop is one tile width plus a 12 um channel in one cycle. Of the 879 ps left after
# uncertainty, the tile side that crosses the tile gets 500 ps, the side that meets a register at
# the pin 299 ps, and the channel 80 ps.
# clk_core reaches u_search1.bucket_was_read$_DFF_P_/CLK, the register nearest its mean arrival,
# at 241.881 ps early and 281.826 ps late. Input delays add that arrival,
# and output delays take it off with the reconvergence credit of each port's worst path,
# so that both count from the clock edge at the port.

set registered_inputs [get_ports {key0_in_* key1_in_* cmd_in_* core_reset}]
set crossing_outputs [get_ports {key0_out_* key1_out_* cmd_out_*}]
set crossing_inputs [get_ports {res0_in_* res1_in_* rsp_in_*}]
set registered_outputs [get_ports {res0_out_* res1_out_* rsp_out_*}]

set_input_delay -clock clk_core -max 861.826 [get_ports {cmd_in_addr[*] cmd_in_data[*] cmd_in_op[*] cmd_in_slot[*] cmd_in_tile[*] cmd_in_valid \
  core_reset key0_in_dst_port[*] key0_in_exact[*] key0_in_search key0_in_src_port[*] key0_in_tag[*] \
  key0_in_valid key1_in_dst_port[*] key1_in_exact[*] key1_in_search key1_in_src_port[*] key1_in_tag[*] \
  key1_in_valid}]
set_input_delay -clock clk_core -min 241.881 [get_ports {cmd_in_addr[*] cmd_in_data[*] cmd_in_op[*] cmd_in_slot[*] cmd_in_tile[*] cmd_in_valid \
  core_reset key0_in_dst_port[*] key0_in_exact[*] key0_in_search key0_in_src_port[*] key0_in_tag[*] \
  key0_in_valid key1_in_dst_port[*] key1_in_exact[*] key1_in_search key1_in_src_port[*] key1_in_tag[*] \
  key1_in_valid}]
set_output_delay -clock clk_core -max 97.584 [get_ports {key0_out_exact[0] key0_out_exact[3] key0_out_exact[9] key0_out_exact[10] key0_out_exact[11] key0_out_exact[20] \
  key0_out_exact[21] key0_out_search key1_out_exact[19] key1_out_exact[21]}]
set_output_delay -clock clk_core -max 108.775 [get_ports {key1_out_exact[0] key1_out_exact[2] key1_out_exact[4] key1_out_exact[6] key1_out_exact[7] key1_out_exact[8] \
  key1_out_exact[11] key1_out_exact[15] key1_out_exact[16] key1_out_exact[17] key1_out_exact[22] key1_out_exact[23] \
  key1_out_search}]
set_output_delay -clock clk_core -max 119.106 [get_ports {key0_out_dst_port[*] key0_out_exact[1] key0_out_exact[4] key0_out_exact[5] key0_out_exact[8] key0_out_exact[13] \
  key0_out_exact[14] key0_out_exact[17] key0_out_exact[18] key0_out_exact[19] key0_out_src_port[*] key1_out_dst_port[*] \
  key1_out_exact[9] key1_out_exact[18] key1_out_exact[20] key1_out_src_port[*]}]
set_output_delay -clock clk_core -max 126.011 [get_ports {cmd_out_addr[*] cmd_out_data[*] cmd_out_op[*] cmd_out_slot[*] cmd_out_tile[*] cmd_out_valid \
  key0_out_exact[2] key0_out_exact[6] key0_out_exact[7] key0_out_exact[12] key0_out_exact[15] key0_out_exact[16] \
  key0_out_exact[22] key0_out_exact[23] key0_out_tag[*] key0_out_valid key1_out_exact[1] key1_out_exact[3] \
  key1_out_exact[5] key1_out_exact[10] key1_out_exact[12] key1_out_exact[13] key1_out_exact[14] key1_out_tag[*] \
  key1_out_valid}]
set_output_delay -clock clk_core -min -270.718 [get_ports {cmd_out_addr[*] cmd_out_data[*] cmd_out_op[*] cmd_out_slot[*] cmd_out_tile[*] cmd_out_valid \
  key0_out_exact[2] key0_out_exact[6] key0_out_exact[7] key0_out_exact[12] key0_out_exact[15] key0_out_exact[16] \
  key0_out_exact[22] key0_out_exact[23] key0_out_tag[*] key0_out_valid key1_out_exact[1] key1_out_exact[3] \
  key1_out_exact[5] key1_out_exact[10] key1_out_exact[12] key1_out_exact[13] key1_out_exact[14] key1_out_tag[*] \
  key1_out_valid}]
set_output_delay -clock clk_core -min -263.813 [get_ports {key0_out_dst_port[*] key0_out_exact[1] key0_out_exact[4] key0_out_exact[5] key0_out_exact[8] key0_out_exact[13] \
  key0_out_exact[14] key0_out_exact[17] key0_out_exact[18] key0_out_exact[19] key0_out_src_port[*] key1_out_dst_port[*] \
  key1_out_exact[9] key1_out_exact[18] key1_out_exact[20] key1_out_src_port[*]}]
set_output_delay -clock clk_core -min -253.482 [get_ports {key1_out_exact[0] key1_out_exact[2] key1_out_exact[4] key1_out_exact[6] key1_out_exact[7] key1_out_exact[8] \
  key1_out_exact[11] key1_out_exact[15] key1_out_exact[16] key1_out_exact[17] key1_out_exact[22] key1_out_exact[23] \
  key1_out_search}]
set_output_delay -clock clk_core -min -242.291 [get_ports {key0_out_exact[0] key0_out_exact[3] key0_out_exact[9] key0_out_exact[10] key0_out_exact[11] key0_out_exact[20] \
  key0_out_exact[21] key0_out_search key1_out_exact[19] key1_out_exact[21]}]

set_input_delay -clock clk_core -max 660.826 [get_ports {res0_in_group[*] res0_in_hit res1_in_group[*] res1_in_hit rsp_in_data[*] rsp_in_tile[*] \
  rsp_in_valid}]
set_input_delay -clock clk_core -min 241.881 [get_ports {res0_in_group[*] res0_in_hit res1_in_group[*] res1_in_hit rsp_in_data[*] rsp_in_tile[*] \
  rsp_in_valid}]
set_output_delay -clock clk_core -max 320.106 [get_ports {res0_out_group[3] res0_out_group[5] res0_out_group[6]}]
set_output_delay -clock clk_core -max 347.011 [get_ports {res0_out_group[2]}]
set_output_delay -clock clk_core -max 327.011 [get_ports {res0_out_group[0] res0_out_group[1] res0_out_group[4] res0_out_group[7] res0_out_group[8] \
  res0_out_group[9] res0_out_hit res1_out_group[*] res1_out_hit rsp_out_data[*] rsp_out_tile[*] \
  rsp_out_valid}]
set_output_delay -clock clk_core -min -270.718 [get_ports {res0_out_group[0] res0_out_group[1] res0_out_group[2] res0_out_group[4] res0_out_group[7] res0_out_group[8] \
  res0_out_group[9] res0_out_hit res1_out_group[*] res1_out_hit rsp_out_data[*] rsp_out_tile[*] \
  rsp_out_valid}]
set_output_delay -clock clk_core -min -263.813 [get_ports {res0_out_group[3] res0_out_group[5] res0_out_group[6]}]

# The chain from tile 3 to tile 4 crosses the whole top, so the scan pins leave the top 429 ps
# for its wire and keep 250 ps for the last flop and 200 ps for the first.
set_input_delay -clock clk_core -max 960.826 [get_ports {scan_in[*]}]
set_input_delay -clock clk_core -min 241.881 [get_ports {scan_in[*]}]
set_output_delay -clock clk_core -max 376.011 [get_ports {scan_out[*]}]
set_output_delay -clock clk_core -min -270.718 [get_ports {scan_out[*]}]

# TILE NUMBER
# tile_id is tied to a constant at the top and never changes, so it has no budget and no hold
# to protect. It is registered at the pin, and the bound keeps that wire short.
set_max_delay 909 -ignore_clock_latency -from [get_ports tile_id*]
set_false_path -hold -from [get_ports tile_id*]

# CLOCK TREE
# The port delays count from the clock edge at the port through the built tree.
set_propagated_clock [all_clocks]
