source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/bank_tile/settings.tcl

read_libraries SS
load_stage 1_floorplan

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, a fine M5 and M6 mesh that also crosses the SRAMs, and M8 and
# M9 straps above. The block's supply pins are the M9 straps, drawn over the full
# height so that the top's mesh lands on them. M6 and M8 run the same way, so M8 is
# joined to the M5 straps by via stacks. M7 carries only those vias, which leaves it
# free for the top's routes over the tile.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr {$m5_pitch / 2.0}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset \
  -spacing [expr {$m6_pitch / 2.0 - $m8_width}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# SRAM GRID
# The SRAMs' supply pins are M4 rails across the macro; the core's M5 straps pass over
# them and are joined to them here.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
connect_supplies
check_grid

save_stage 2_grid
