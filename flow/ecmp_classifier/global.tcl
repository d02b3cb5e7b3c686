source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/ecmp_classifier/settings.tcl

read_top_libraries {SS FF}
load_stage 4_2_cts
apply_cell_list
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
free_scan_enable
set_parasitics_model

# GLOBAL ROUTE
# Signals and the clock route on M2 to M7 over the channels and strips, and on M7
# alone over the tiles. M8 and M9 carry only the supply straps.
set_routing_layers -signal $signal_layers -clock $signal_layers
# Without -allow_congestion the router stops with an error on any overflow left.
global_route -congestion_report_file $stage_dir/5_1_global_congestion.rpt -verbose
puts "flow: global route ended without overflow"

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_corner_timing $stage_dir/5_1_global_timing_before.rpt
# Same hold margin as after the tree.
set hold_margin 5
set cells_before_repair [count_cells]
global_route -start_incremental
repair_design
repair_timing -setup {*}$setup_repair_options
repair_hold $hold_margin
detailed_placement
global_route -end_incremental
connect_supplies
check_placement

estimate_parasitics -global_routing
puts "flow: [expr {[count_cells] - $cells_before_repair}] cells added by repair on global routes, [count_cells] in all"
report_corner_timing $stage_dir/5_1_global_timing.rpt
report_design_area

save_stage 5_1_global
