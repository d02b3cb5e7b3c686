# DIE
# Four tile columns of 139.32 um at a 151.2 um pitch (11.88 um channels) start 12.04 um
# from the west edge and end at 604.96 um. Two rows of 150.12 um tiles with an 11.88 um
# channel between them take 312.12 um, which leaves 5.94 um at the north and south
# edges in a 324 um die. A 2:1 die of 648 x 324 um then leaves an east strip of
# 43.04 um for the stash, the merge, the move engine and the register block.
set design ecmp_classifier
set site asap7sc7p5t
set core_rows 1196                   ;# 322.92 um at 0.27 um
set core_sites 11980                 ;# 646.92 um at 0.054 um
set core_margin 0.54

# TILES
# Tile t stands in column t mod 4, tiles 0 to 3 in the north row. The south row is
# mirrored so that both rows' south-edge pins face the centre channel.
set tile_master bank_tile
set tile_index_pattern {gen_tile\[([0-9]+)\]}
set tile_west 12.042                 ;# die edge to column 0, on the site grid
set tile_south 5.94                  ;# die edge to the south row, on the row grid
set channel 11.88
set macro_halo_x 1.08
set macro_halo_y 0.54

# Instance pattern, master, orientation, pin side (not checked for a tile) and the box
# that it must lie in (fractions of the core, x0 y0 x1 y1).
set macro_plan {
  {gen_tile\[0\]} bank_tile R0 - {0.0 0.5 0.25 1.0}
  {gen_tile\[1\]} bank_tile R0 - {0.2 0.5 0.5 1.0}
  {gen_tile\[2\]} bank_tile R0 - {0.45 0.5 0.75 1.0}
  {gen_tile\[3\]} bank_tile R0 - {0.7 0.5 0.95 1.0}
  {gen_tile\[4\]} bank_tile MX - {0.0 0.0 0.25 0.5}
  {gen_tile\[5\]} bank_tile MX - {0.2 0.0 0.5 0.5}
  {gen_tile\[6\]} bank_tile MX - {0.45 0.0 0.75 0.5}
  {gen_tile\[7\]} bank_tile MX - {0.7 0.0 0.95 0.5}
}

# PINS
set pin_layer_side M4
set pin_layer_edge M5
set pin_pitch 0.144
set edge_pin_pitch 0.48
set pin_sides {
  west  {key* clk_core rst_core_n}
  east  {res*}
  north {reg_* clk_reg rst_reg_n}
  south {scan_*}
}
set pin_bands {
  {clk_core rst_core_n} y 0.45 0.55
  {key*} y 0.35 0.65
  {res*} y 0.4 0.6
  {reg_* clk_reg rst_reg_n} x 0.9 1.0
  {scan_*} x 0.9 1.0
}

# POWER GRID
# M9 straps at the tiles' pitch and offset continue the tiles' M9 pins through the
# channels. M8 straps can cross only the channels and strips, since the tiles close M8.
set rail_width 0.018
set m5_width 0.12
set m5_pitch 2.16
set m6_width 0.288
set m6_pitch 4.32
set m6_offset 2.16
set m8_width 0.288
set m8_pitch 8.64
set m8_offset 3.24
set m9_width 1.6
set m9_pitch 10.8
set stack_cut_pitch 0.08
set m8_m9_cut_pitch 0.114

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# ROUTING
set signal_layers M2-M7
set top_signal_layer M7
set supply_pin_layer M9
set supply_pins_full_height 0

# PLACEMENT
set place_density 0.50

# SCAN
set scan_pairs {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_exempt {*reset*_sync.*}     ;# reset synchronizer instances
set scan_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_out[0] scan_out[1] scan_out[2] scan_out[3]}

# TARGETS
set aspect_target 2.0
set aspect_tolerance 0.01
set strip_utilization_max 60.0
set channel_max 12.0

# TILE VIEWS
# Each corner gets the tile's timing view written at that corner.
proc read_top_libraries {corners} {
  read_libraries $corners [list $::env(TILE_VIEWS)/bank_tile.lef]
  foreach corner $corners {
    set option {}
    if {[llength $corners] > 1} {
      set option [list -corner [corner_name $corner]]
    }
    read_liberty {*}$option $::env(TILE_VIEWS)/bank_tile_[corner_name $corner].lib
  }
}

# SCAN CHAINS
set chain_count 4
set lockup_cell DLLx1_ASAP7_75t_R

# CLOCK BALANCE
# Arrivals at the top's clk_core registers and at each tile's clock pin, earliest
# (the fast corner) and latest (the slow one). A tile's own registers see its pin
# arrival plus the insertion delay in its view.
proc report_tile_balance {} {
  foreach {label property} {earliest arrival_min_rise latest arrival_max_rise} {
    set arrivals {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
      if {[get_property [get_property $pin clocks] name] eq "clk_core"} {
        lappend arrivals [get_property $pin $property]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "flow: %s clk_core arrival at %d top registers: min %.1f mean %.1f max %.1f ps" $label \
      [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
    foreach tile [get_cells -filter "ref_name == bank_tile"] {
      puts [format "flow: %s arrival at %s/clk_core %.1f ps" $label [get_full_name $tile] \
        [get_property [get_pins [get_full_name $tile]/clk_core] $property]]
    }
  }
}

# TIMING REPAIR
set setup_repair_options {}          ;# added to each setup repair after the tree

# SPEED GRADE
# A grade's own settings, where the build names a grade that has some for this level,
# follow those of release 1.1.
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  set grade_settings $flow_dir/ecmp_classifier/grade_$::env(GRADE).tcl
  if {[file exists $grade_settings]} {
    source $grade_settings
  }
}
