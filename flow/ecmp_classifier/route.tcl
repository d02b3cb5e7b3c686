source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/ecmp_classifier/settings.tcl

read_top_libraries {SS FF}
load_stage 5_1_global
apply_cell_list
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_parasitics_model

# FILL
# Decaps and fill go in ahead of detailed routing, so that the router sees their M1
# shapes, and a decap never lands beside a finished wire. Each threshold flavour has
# its own, since a gap takes the implant of its neighbours. The taps stay where the
# floorplan put them.
set fill_cells {}
foreach flavour {R L SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${size}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
connect_supplies
check_placement

# DETAILED ROUTE
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_signal_layer \
  -output_drc $stage_dir/5_2_route_drc.rpt -verbose 1
set markers [router_violations $stage_dir/5_2_route_drc.rpt]
puts "flow: $markers router violations left"

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this check can only find nothing.
set antenna_nets [check_antennas -report_file $stage_dir/5_2_route_antenna.rpt]
puts "flow: $antenna_nets nets break antenna rules"

check_wiring
save_stage 5_2_route
