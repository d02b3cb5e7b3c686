source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/bank_tile/settings.tcl

read_libraries SS
load_stage 2_grid

swap_scan_flops $scan_pairs $scan_exempt
connect_supplies

save_stage 3_scan
