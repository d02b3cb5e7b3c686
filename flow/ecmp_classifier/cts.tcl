source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/ecmp_classifier/settings.tcl

read_top_libraries {SS FF}
load_stage 4_1_stitch
apply_cell_list
read_constraints $::env(SDC)
set_parasitics_model

set block [ord::get_db_block]

# TREE
# The tiles' clock pins are sinks whose insertion delay comes from their timing
# views, so the tree reaches them earlier than the top's own registers by that delay.
# The clock is estimated on M5 (about 19 ohm/um), not at the platform's 51 ohm/um.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cells_before_tree [count_cells]
clock_tree_synthesis -max_skew 20 -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_R
report_cts -out_file $stage_dir/4_2_cts_tree.rpt
set tree_cells [expr {[count_cells] - $cells_before_tree}]

# SCAN ORDER
order_chains_by_leaf
estimate_parasitics -placement

# CONSTRAINTS AGAINST THE TREE
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
free_scan_enable
estimate_parasitics -placement
report_clock_skew > $stage_dir/4_2_cts_skew.rpt
report_tile_balance

# TIMING REPAIR
set hold_margin 5
repair_design
repair_timing -setup {*}$setup_repair_options
set hold_cells [repair_hold $hold_margin]

# LEGALIZATION
detailed_placement
connect_supplies
check_placement
check_macros

estimate_parasitics -placement
puts "flow: $tree_cells clock tree cells, $hold_cells hold cells, [count_cells] cells in all"
report_corner_timing $stage_dir/4_2_cts_timing.rpt
report_design_area

save_stage 4_2_cts
