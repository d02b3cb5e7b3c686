source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/bank_tile/settings.tcl

read_libraries SS
load_stage 3_scan
apply_cell_list
read_constraints $::env(SDC)
check_constraints $stage_dir/4_place_constraints.rpt
set_parasitics_model

# GLOBAL PLACEMENT
# Every tied input gets its own tie cell, which is then placed beside it.
repair_tie_fanout -separation 1.0

# SPARE CELLS
# Spare clusters are placed and fixed before global placement, so that the placer works
# round them, and after the tie split, which would give their ties other places.
if {[info exists ::env(SPARES)]} {
  source $flow_dir/spares.tcl
  place_spares $::env(SPARES) $design
}

global_placement -timing_driven -routability_driven -density $place_density

# LEGALIZATION
# Global placement leaves cells overlapping at its final overflow, some of them in the
# macros' halos, so the placed database is legalized onto the rows.
detailed_placement
connect_supplies
check_macros

# PLACED TIMING
estimate_parasitics -placement
report_placed_timing $stage_dir/4_place_timing.rpt

save_stage 4_place

# PLACED NETLIST
# The chains are not stitched yet, so every SI pin is left open.
write_verilog $stage_dir/4_place.v
