source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/ecmp_classifier/settings.tcl

read_libraries SS $::env(TILE_VIEWS)/bank_tile.lef $::env(TILE_VIEWS)/bank_tile_slow.lib
load_stage 2_grid

swap_scan_flops $scan_pairs $scan_exempt
connect_supplies

save_stage 3_scan
