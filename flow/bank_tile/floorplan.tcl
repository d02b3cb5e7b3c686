source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/bank_tile/settings.tcl

read_libraries SS
read_verilog $::env(NETLIST)
link_design $design
apply_cell_list

# DIE AND ROWS
initialize_floorplan -site $site -rows $core_rows -sites $core_sites -core_space $core_margin
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set row_height 0.27
set site_width 0.054

# MACROS
# Bucket SRAMs stand in two columns, port 0 north and port 1 south. The west column
# is mirrored so that both columns' pins face the compare channel between them. The
# read data pins are at one end of the pin edge, so the south pair is also flipped
# top to bottom, and both ports' read data leave their SRAMs at the middle band.
lassign [master_size fakeram7_64x256] bucket_width bucket_height
lassign [master_size fakeram7_128x64] bitmap_width bitmap_height
lassign [master_size fakeram_256x128] counter_width counter_height

set west_column [expr {$core_x0 + $west_strip}]
set counter_x [expr {$core_x0 + $core_width - $east_strip - $counter_width}]
set east_column [expr {$counter_x - $counter_gap - $bucket_width}]
set north_y [expr {$core_y0 + $core_height - $bucket_height}]
set south_y $core_y0
set middle_y [expr {$core_y0 + $core_height / 2.0}]

proc place_sram {pattern x y orientation} {
  global core_x0 core_y0 site_width row_height
  set inst [find_one_instance *$pattern*]
  set x [snap $x $core_x0 $site_width]
  set y [snap $y $core_y0 $row_height]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

place_sram u_bucket_a0 $west_column $north_y MY
place_sram u_bucket_b0 $east_column $north_y R0
place_sram u_bucket_a1 $west_column $south_y R180
place_sram u_bucket_b1 $east_column $south_y MX

# The bitmaps sit on the key path in the middle band, their pins in line with the west
# column's, so that the bit test and the bucket address register stand at the mouth
# of the compare channel.
set bitmap_x [expr {$west_column + $bucket_width - $bitmap_width}]
place_sram u_bitmap0 $bitmap_x [expr {$middle_y + $bitmap_gap / 2.0}] MY
place_sram u_bitmap1 $bitmap_x [expr {$middle_y - $bitmap_gap / 2.0 - $bitmap_height}] MY

# The counter serves only the command chain, which enters at the east edge, so its
# pins face the east strip.
place_sram u_counter $counter_x [expr {$middle_y - $counter_height / 2.0}] MY

check_macros

# PINS
# Key, result, command and response pins are placed in pairs at equal heights on the
# west and east edges, in a block centred at mid-height.
set die [$block getDieArea]
set die_west [microns [$die xMin]]
set die_east [microns [$die xMax]]
set die_south [microns [$die yMin]]
set track_offset 0.012
set track_pitch 0.048

set pin_count 0
foreach {west_prefix east_prefix} $pin_groups {
  incr pin_count [llength [ports_with_prefix $west_prefix]]
}
set block_height [expr {$pin_count * $pin_pitch + ([llength $pin_groups] / 2 - 1) * $pin_group_gap}]
set y [snap [expr {$middle_y - $block_height / 2.0}] $track_offset $track_pitch]

foreach {west_prefix east_prefix} $pin_groups {
  set west_ports [ports_with_prefix $west_prefix]
  set east_ports [ports_with_prefix $east_prefix]
  if {[string map [list $west_prefix {}] $west_ports] ne [string map [list $east_prefix {}] $east_ports]} {
    error "ports $west_prefix* and $east_prefix* do not pair up"
  }
  foreach west_port $west_ports east_port $east_ports {
    place_pin -pin_name $west_port -layer $pin_layer_side -location [list $die_west $y] -force_to_die_boundary
    place_pin -pin_name $east_port -layer $pin_layer_side -location [list $die_east $y] -force_to_die_boundary
    set y [expr {$y + $pin_pitch}]
  }
  set y [snap [expr {$y + $pin_group_gap}] $track_offset $track_pitch]
}

# Clock, reset, tile number and scan sit on the south edge under the compare channel,
# the clock in its middle.
set channel_middle [expr {($west_column + $bucket_width + $east_column) / 2.0}]
set x [snap $channel_middle $track_offset $track_pitch]
place_pin -pin_name clk_core -layer $pin_layer_south -location [list $x $die_south] -force_to_die_boundary
foreach port [lreverse $south_pins_west] {
  set x [expr {$x - $south_pin_pitch}]
  place_pin -pin_name $port -layer $pin_layer_south -location [list $x $die_south] -force_to_die_boundary
}
set x [snap $channel_middle $track_offset $track_pitch]
foreach port $south_pins_east {
  set x [expr {$x + $south_pin_pitch}]
  place_pin -pin_name $port -layer $pin_layer_south -location [list $x $die_south] -force_to_die_boundary
}
check_pins_placed

# KEEP-OUTS AND TAPS
# Rows are cut around every macro by the halo, and every short row piece beside a
# macro gets a tap as its end cap.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
set_keep_outs $macro_halo_x $macro_halo_y

save_stage 1_floorplan
