source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/ecmp_classifier/settings.tcl

read_libraries SS $::env(TILE_VIEWS)/bank_tile.lef $::env(TILE_VIEWS)/bank_tile_slow.lib
read_verilog $::env(NETLIST)
link_design $design
apply_cell_list

# OPEN TILE OUTPUTS
# The commands leaving column 0, the keys leaving the south row and a response bit that
# the engine ignores reach no load, but the netlist still gives each a net. Their nets
# are removed so that these pins stay open, because repair on global routes otherwise
# puts a buffer on such a net at the tile's edge, which then drives nothing.
set block [ord::get_db_block]
set open_outputs 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set tile_outputs 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[[[$iterm getInst] getMaster] isBlock]} {
      incr tile_outputs
    }
  }
  if {$loads > 0 || $tile_outputs == 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  odb::dbNet_destroy $net
  incr open_outputs
}
puts "flow: $open_outputs tile outputs without a load left open"

# DIE AND ROWS
initialize_floorplan -site $site -rows $core_rows -sites $core_sites -core_space $core_margin
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# TILES
lassign [master_size $tile_master] tile_width tile_height
set column_pitch [expr {$tile_width + $channel}]
set row_pitch [expr {$tile_height + $channel}]

foreach {pattern master orientation pin_side box} $macro_plan {
  set inst [find_one_instance *$pattern*]
  regexp $tile_index_pattern [plain_name [$inst getName]] -> index
  set column [expr {$index % 4}]
  set row [expr {$index < 4 ? 1 : 0}]
  set x [expr {$tile_west + $column * $column_pitch}]
  set y [expr {$tile_south + $row * $row_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
check_macros

# TRACKS ON THE TILES' PINS
# The tiles' M4 and M5 pins sit on the tile's own tracks, which the top's stock tracks
# miss by a fraction of a pitch at the tiles' places. The top's M4 and M5 tracks take
# their offsets from tile 0's pins instead. Mirrored tiles land on the same tracks,
# because the 11.88 um channel and twice the tile's 0.012 um offset make whole pitches.
set track_pitch 0.048
set tech [ord::get_db_tech]
set tile [find_one_instance {gen_tile\[0\].u_tile}]
set pin_offsets {}
foreach iterm [$tile getITerms] {
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M4 M5} || [dict exists $pin_offsets $layer]} {
        continue
      }
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      [$tile getTransform] apply $rect
      set centre [expr {$layer eq "M4" ? ([$rect yMin] + [$rect yMax]) / 2 : ([$rect xMin] + [$rect xMax]) / 2}]
      dict set pin_offsets $layer [expr {fmod([microns $centre], $track_pitch)}]
    }
  }
}
foreach layer {M4 M5} {
  if {![dict exists $pin_offsets $layer]} {
    error "tile 0 has no pin on $layer"
  }
  # An offset under half a wire's width would put the first track's wire off the die.
  set offset [dict get $pin_offsets $layer]
  if {$offset < 0.012} {
    set offset [expr {$offset + $track_pitch}]
  }
  dict set pin_offsets $layer $offset
  odb::dbTrackGrid_destroy [$block findTrackGrid [$tech findLayer $layer]]
}
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset [dict get $pin_offsets M4] -y_pitch $track_pitch
make_tracks M5 -x_offset [dict get $pin_offsets M5] -x_pitch $track_pitch -y_offset 0.012 -y_pitch $track_pitch
puts [format "flow: M4 tracks from %.3f um and M5 tracks from %.3f um, on the tiles' pins" \
  [dict get $pin_offsets M4] [dict get $pin_offsets M5]]

set off_track 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni {M4 M5}} {
          continue
        }
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        [$inst getTransform] apply $rect
        set centre [expr {$layer eq "M4" ? ([$rect yMin] + [$rect yMax]) / 2 : ([$rect xMin] + [$rect xMax]) / 2}]
        set remainder [expr {fmod([microns $centre] - [dict get $pin_offsets $layer], $track_pitch)}]
        if {min(abs($remainder), abs($track_pitch - $remainder)) > 0.0005} {
          incr off_track
        }
      }
    }
  }
}
if {$off_track > 0} {
  error "$off_track tile pin shapes lie off the top's tracks"
}
puts "flow: every tile pin on M4 and M5 lies on a track"

# PINS
# Keys enter at the west edge around the centre channel, port 0 to the north, with the
# core clock and reset between them. Results leave at the east edge in the same order.
set middle_y [expr {$die_height / 2.0}]
set track_offset [dict get $pin_offsets M4]

proc place_side_pins {ports x start step layer} {
  set y $start
  foreach port $ports {
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    set y [expr {$y + $step}]
  }
}

set above [snap [expr {$middle_y + 1.44}] $track_offset $track_pitch]
set below [snap [expr {$middle_y - 1.44}] $track_offset $track_pitch]
place_pin -pin_name clk_core -layer $pin_layer_side -location [list 0 [snap $middle_y $track_offset $track_pitch]] -force_to_die_boundary
place_pin -pin_name rst_core_n -layer $pin_layer_side -location [list 0 [expr {[snap $middle_y $track_offset $track_pitch] - 0.48}]] -force_to_die_boundary
place_side_pins [ports_with_prefix key0_] 0 $above $pin_pitch $pin_layer_side
place_side_pins [lreverse [ports_with_prefix key1_]] 0 $below [expr {-$pin_pitch}] $pin_layer_side
place_side_pins [ports_with_prefix res0_] $die_width $above $pin_pitch $pin_layer_side
place_side_pins [lreverse [ports_with_prefix res1_]] $die_width $below [expr {-$pin_pitch}] $pin_layer_side

# The register port and its clock and reset enter at the north edge over the register
# block, at the east end. Scan enters and leaves at the south edge of the east strip.
set east_strip [expr {$tile_west + 3 * $column_pitch + $tile_width}]
set track_offset [dict get $pin_offsets M5]
set x [snap [expr {$east_strip + 1.0}] $track_offset $track_pitch]
foreach port [concat clk_reg rst_reg_n [ports_with_prefix reg_]] {
  place_pin -pin_name $port -layer $pin_layer_edge -location [list $x $die_height] -force_to_die_boundary
  set x [expr {$x + $edge_pin_pitch}]
}
set x [snap [expr {$east_strip + 1.0}] $track_offset $track_pitch]
foreach port [concat scan_en [ports_with_prefix scan_in] [ports_with_prefix scan_out]] {
  place_pin -pin_name $port -layer $pin_layer_edge -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + 4 * $edge_pin_pitch}]
}
check_pins_placed

# KEEP-OUTS AND TAPS
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
set_keep_outs $macro_halo_x $macro_halo_y

save_stage 1_floorplan
