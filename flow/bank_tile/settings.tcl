# DIE
# Core area is (standard cells + macros) / 0.53. The synthesized netlist has 1,618.8 um2
# of standard cells (11,645 cells, 3,483 registers) beside 8,351.2 um2 of SRAMs. The
# scan swap adds 0.0729 um2 a register (254 um2), taps and end caps about 90 um2, and
# the clock tree, hold buffers on the SRAM inputs and repair about 7,000 cells at the
# size of BUFx2 (0.0875 um2), 600 um2. That gives 10,914 um2 and a core of 20,590 um2.
# The width is held at 138.24 um, so that with an 11.88 um channel the top's columns
# repeat every 151.2 um, a multiple of the M9 pitch. The height follows from the area.
set design bank_tile
set site asap7sc7p5t
set core_rows 552                    ;# 149.04 um at 0.27 um
set core_sites 2560                  ;# 138.24 um at 0.054 um
set core_margin 0.54                 ;# keeps edge pins clear of the M5 and M6 straps

# MACROS
# Bucket columns flush with the north and south core edges, so that no short row is
# left between a macro and the edge.
set west_strip 8.1                   ;# core edge to the west bucket column
set east_strip 17.82                 ;# counter to the core's east edge
set counter_gap 2.16                 ;# east bucket column to the counter
set bitmap_gap 6.48                  ;# between the two bitmaps, mid-height
set macro_halo_x 1.08
set macro_halo_y 0.54

# Instance pattern, master, orientation, the side its pins face, and the box that it
# must lie in (fractions of the core, x0 y0 x1 y1).
set macro_plan {
  u_bucket_a0 fakeram7_64x256 MY east {0.0 0.5 0.5 1.0}
  u_bucket_b0 fakeram7_64x256 R0 west {0.3 0.5 0.85 1.0}
  u_bucket_a1 fakeram7_64x256 R180 east {0.0 0.0 0.5 0.5}
  u_bucket_b1 fakeram7_64x256 MX west {0.3 0.0 0.85 0.5}
  u_bitmap0 fakeram7_128x64 MY east {0.0 0.5 0.5 0.75}
  u_bitmap1 fakeram7_128x64 MY east {0.0 0.25 0.5 0.5}
  u_counter fakeram_256x128 MY east {0.7 0.15 1.0 0.85}
}

# PINS
# West and east groups from the south end upwards. Partners share a height, so that
# the top joins neighbouring tiles with straight wires across the channel.
set pin_layer_side M4
set pin_layer_south M5
set pin_pitch 0.144                  ;# three M4 tracks
set pin_group_gap 1.44
set pin_groups {
  rsp_in_  rsp_out_
  res1_in_ res1_out_
  key1_in_ key1_out_
  key0_in_ key0_out_
  res0_in_ res0_out_
  cmd_out_ cmd_in_
}
set south_pins_west {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_en tile_id[0] tile_id[1] tile_id[2] core_reset}
set south_pins_east {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
set south_pin_pitch 0.96

# Edges that each port must sit on, and bands (ports, axis, fractions of the die) that
# some keep to.
set pin_sides {
  west  {key0_in_* key1_in_* res0_in_* res1_in_* cmd_out_* rsp_in_*}
  east  {key0_out_* key1_out_* res0_out_* res1_out_* cmd_in_* rsp_out_*}
  south {clk_core core_reset tile_id* scan_en scan_in* scan_out*}
}
set pin_bands {
  {key* res*} y 0.35 0.65
  {clk_core} x 0.3 0.55
}

# POWER GRID
# M8 straps lie halfway between M6 straps, so that the via stacks from M5 up to M8
# clear the M6 straps and leave only small pads on M6 and M7.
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
set m9_pitch 10.8                    ;# divides the top's column pitch of 151.2 um
set m9_offset 2.0
set stack_cut_pitch 0.08             ;# V5 to V7 cuts at least 45 nm apart
set m8_m9_cut_pitch 0.114

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25                  ;# kit rule is 30 um

# ROUTING
set signal_layers M2-M6
set top_signal_layer M6
set supply_pin_layer M9
set supply_pins_full_height 1
set via_only_layers {M7}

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

# CLOCK TREE
set sram_clock_lead 40.0             ;# SRAM clocks ahead of the registers' mean, fast corner
set lead_window 8.0                  ;# tap arrival tolerance; the lead may miss by twice this

# TARGETS
set aspect_max 1.5
set utilization_target 53.0
set utilization_tolerance 2.0
set growth_reserve 600.0             ;# um2 for the tree, hold buffers and repair

# TIMING REPAIR
set setup_repair_options {}          ;# added to each setup repair after the tree

# SPEED GRADE
# A grade's own settings, where the build names a grade that has some for this level,
# follow those of release 1.1.
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  set grade_settings $flow_dir/bank_tile/grade_$::env(GRADE).tcl
  if {[file exists $grade_settings]} {
    source $grade_settings
  }
}

# A0 BASE
# The base's own settings, where the build places spare cells, follow the grade's.
if {[info exists ::env(BASE)] && $::env(BASE) ne ""} {
  set base_settings $flow_dir/bank_tile/base_$::env(BASE).tcl
  if {[file exists $base_settings]} {
    source $base_settings
  }
}
