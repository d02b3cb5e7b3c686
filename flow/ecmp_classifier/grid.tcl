source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/ecmp_classifier/settings.tcl

read_libraries SS $::env(TILE_VIEWS)/bank_tile.lef $::env(TILE_VIEWS)/bank_tile_slow.lib
load_stage 1_floorplan

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M9 ALIGNMENT
# The M9 straps must fall exactly on every tile's M9 pins. The column pitch is a
# multiple of the strap pitch, so the offset is taken from the first VSS pin of one
# tile.
set block [ord::get_db_block]
set tile [find_one_instance {*gen_tile\[0\]*}]
set first_pin ""
foreach mpin [[[$tile getMaster] findMTerm VSS] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[[$box getTechLayer] getName] eq "M9" && ($first_pin eq "" || [$box xMin] < $first_pin)} {
      set first_pin [$box xMin]
    }
  }
}
if {$first_pin eq ""} {
  error "the tile has no VSS pin on M9"
}
set strap_centre [expr {[microns [[$tile getBBox] xMin]] + [microns $first_pin] + $m9_width / 2.0}]
set core_x0 [microns [[$block getCoreArea] xMin]]
set m9_offset [expr {fmod($strap_centre - $core_x0, $m9_pitch)}]
puts [format "flow: M9 straps every %.2f um from %.3f um, on the tiles' pins" $m9_pitch [expr {$core_x0 + $m9_offset}]]

# CORE GRID
# The same mesh as in the tiles, for the strips and channels. It stops short of every
# tile.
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

pdngen

# M9 OVER THE TILES
# The grid stops short of every block, so each tile's M9 pins are covered by straps
# that run the die's full height and join the channel straps in line with them.
set die [$block getDieArea]
set layer [[[ord::get_db] getTech] findLayer M9]
set drawn {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} {
    continue
  }
  foreach net_name {VDD VSS} {
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          continue
        }
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        [$inst getTransform] apply $rect
        dict set drawn "$net_name [$rect xMin] [$rect xMax]" 1
      }
    }
  }
}
foreach key [dict keys $drawn] {
  lassign $key net_name x_min x_max
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  odb::dbSBox_create $swire $layer $x_min [$die yMin] $x_max [$die yMax] STRIPE
}
puts "flow: [dict size $drawn] full-height M9 straps over the tiles' pins"
connect_supplies
check_grid

save_stage 2_grid
