set level $::env(CHECK_LEVEL)
set input $::env(CHECK_INPUT)
set platform_dir $::env(PLATFORM_DIR)
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/$level/settings.tcl

set results {}
set failures 0

proc report {key passed text} {
  global results failures
  if {$passed} {
    puts "PASS $key: $text"
  } else {
    puts "FAIL $key: $text"
    incr failures
  }
  lappend results $key
}

# A check that stops on an error fails with the error as its reason.
proc run_check {key body} {
  if {[catch {uplevel 1 $body} message]} {
    report $key 0 "could not be read: $message"
  }
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc layer_number {name} {
  if {![regexp {^M([0-9]+)$} $name -> number]} {
    error "layer $name is not a metal layer"
  }
  return $number
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The side of a macro on which its signal pins lie, as placed.
proc signal_pin_side {inst} {
  set transform [$inst getTransform]
  set x_sum 0.0
  set y_sum 0.0
  set count 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        set x_sum [expr {$x_sum + ([$rect xMin] + [$rect xMax]) / 2.0}]
        set y_sum [expr {$y_sum + ([$rect yMin] + [$rect yMax]) / 2.0}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "[$inst getName] has no signal pins"
  }
  set bbox [$inst getBBox]
  set dx [expr {($x_sum / $count - ([$bbox xMin] + [$bbox xMax]) / 2.0) / [$bbox dx]}]
  set dy [expr {($y_sum / $count - ([$bbox yMin] + [$bbox yMax]) / 2.0) / [$bbox dy]}]
  if {abs($dx) >= abs($dy)} {
    return [expr {$dx > 0 ? "east" : "west"}]
  }
  return [expr {$dy > 0 ? "north" : "south"}]
}

proc pin_edge {bterm} {
  global die
  set boxes {}
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] eq "NONE"} {
      continue
    }
    foreach box [$pin getBoxes] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] == 0} {
    return unplaced
  }
  set box [lindex $boxes 0]
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set edge ""
  set nearest ""
  foreach {name distance} $distances {
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set edge $name
    }
  }
  if {$nearest > 0} {
    return inside
  }
  return $edge
}

proc pin_centre {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc wire_layers {wire} {
  set layers {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

# Follows a net back through buffers and inverters to the port or cell output that
# drives it, with the number of inversions on the way.
proc net_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list "port [$bterm getName]" $inversions]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list nothing $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      return [list "cell [$inst getName]" $inversions]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [list nothing $inversions]
    }
    set net [$input getNet]
  }
  return [list "a chain of buffers" $inversions]
}

proc driven_by_scan_enable {iterm} {
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  lassign [net_source [$iterm getNet]] source inversions
  return [expr {$source eq "port scan_en" && $inversions % 2 == 0}]
}

# READ
if {[catch {
  if {[string match *.odb $input]} {
    read_db $input
  } elseif {[string match *.def $input]} {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
      read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeram7_64x256 fakeram7_128x64 fakeram_256x128} {
      read_lef $platform_dir/lef/$macro.lef
    }
    if {$level ne "bank_tile"} {
      read_lef $::env(TILE_VIEWS)/bank_tile.lef
    }
    read_def $input
  } else {
    error "$input is neither a database nor a DEF"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    error "$input holds no placed design"
  }
} message]} {
  puts "FAIL read: $message"
  puts "floorplan check of $level: could not read $input"
  exit 2
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set macros {}
set cells {}
set spares {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  } else {
    lappend cells $inst
  }
}

# DIE
run_check aspect {
  set aspect [expr {$die_width / $die_height}]
  if {[info exists aspect_target]} {
    report aspect [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] \
      [format "die %.3f x %.3f um, width over height %.3f, target %.2f" $die_width $die_height $aspect $aspect_target]
  } else {
    set ratio [expr {max($aspect, 1.0 / $aspect)}]
    report aspect [expr {$ratio <= $aspect_max}] \
      [format "die %.3f x %.3f um, aspect %.3f:1, at most %.2f:1" $die_width $die_height $ratio $aspect_max]
  }
}

run_check die {
  set rows [expr {round([microns [$core dy]] / 0.27)}]
  set sites [expr {round([microns [$core dx]] / 0.054)}]
  report die [expr {$rows == $core_rows && $sites == $core_sites}] \
    "core of $rows rows of $sites sites, settings $core_rows rows of $core_sites sites"
}

run_check utilization {
  set cell_area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set macro_area 0.0
  foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  if {[llength $cells] == 0} {
    error "no standard cells"
  }
  # Spare cells and their ties are judged apart from the function, and only reported.
  set spare_area 0.0
  foreach inst $spares {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set spare_text ""
  if {[llength $spares] > 0} {
    set spare_text [format ", with %d spare and tie cells (%.1f um2) %.2f%% placed in all" [llength $spares] $spare_area \
      [expr {100.0 * ($cell_area + $macro_area + $spare_area) / $core_area}]]
  }
  if {[info exists utilization_target]} {
    set placed [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set planned [expr {100.0 * ($cell_area + $macro_area + $growth_reserve) / $core_area}]
    report utilization [expr {abs($planned - $utilization_target) <= $utilization_tolerance}] \
      [format "%.1f%% placed, %.1f%% with %.0f um2 reserved for the tree and hold buffers, target %.0f%% within %.0f%s" \
        $placed $planned $growth_reserve $utilization_target $utilization_tolerance $spare_text]
  } else {
    set halo_area 0.0
    foreach inst $macros {
      set box [$inst getBBox]
      set halo_area [expr {$halo_area + ([microns [$box dx]] + 2 * $macro_halo_x) * ([microns [$box dy]] + 2 * $macro_halo_y)}]
    }
    set free_area [expr {$core_area - $halo_area}]
    set density [expr {100.0 * $cell_area / $free_area}]
    report utilization [expr {$density <= $strip_utilization_max}] \
      [format "standard cells fill %.1f%% of the %.0f um2 outside the blocks and their halos, at most %.0f%%%s" \
        $density $free_area $strip_utilization_max $spare_text]
  }
}

# MACROS
run_check macro_orientation {
  set faults {}
  set planned 0
  set core_x0 [microns [$core xMin]]
  set core_y0 [microns [$core yMin]]
  set core_width [microns [$core dx]]
  set core_height [microns [$core dy]]
  foreach {pattern master orientation pin_side box} $macro_plan {
    incr planned
    set found {}
    foreach inst $macros {
      if {[string match *$pattern* [plain_name [$inst getName]]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      lappend faults "$pattern matches [llength $found] macros"
      continue
    }
    set inst [lindex $found 0]
    if {[[$inst getMaster] getName] ne $master} {
      lappend faults "$pattern is a [[$inst getMaster] getName], planned $master"
    }
    if {[$inst getOrient] ne $orientation} {
      lappend faults "$pattern is placed [$inst getOrient], planned $orientation"
    }
    set bbox [$inst getBBox]
    lassign $box x0 y0 x1 y1
    set left [expr {([microns [$bbox xMin]] - $core_x0) / $core_width}]
    set right [expr {([microns [$bbox xMax]] - $core_x0) / $core_width}]
    set bottom [expr {([microns [$bbox yMin]] - $core_y0) / $core_height}]
    set top [expr {([microns [$bbox yMax]] - $core_y0) / $core_height}]
    if {$left < $x0 - 1e-6 || $right > $x1 + 1e-6 || $bottom < $y0 - 1e-6 || $top > $y1 + 1e-6} {
      lappend faults [format "%s lies at %.2f to %.2f by %.2f to %.2f of the core, outside %s" $pattern $left $right $bottom $top $box]
    }
    if {$pin_side ne "-"} {
      set side [signal_pin_side $inst]
      if {$side ne $pin_side} {
        lappend faults "$pattern has its pins on the $side side, planned $pin_side"
      }
    }
  }
  if {[llength $macros] != $planned} {
    lappend faults "[llength $macros] macros placed, $planned planned"
  }
  report macro_orientation [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] == 0 ? "$planned macros in their planned places, orientations and pin sides" : [join $faults "; "]}]
}

# Every macro carries its halo, and no standard cell's centre lies in a macro or its
# halo.
run_check halo {
  set faults {}
  foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      lappend faults "[$inst getName] has no halo"
      continue
    }
    if {[microns [$halo xMin]] < $macro_halo_x - 1e-6 || [microns [$halo yMin]] < $macro_halo_y - 1e-6 ||
        [microns [$halo xMax]] < $macro_halo_x - 1e-6 || [microns [$halo yMax]] < $macro_halo_y - 1e-6} {
      lappend faults "[$inst getName] has a halo under $macro_halo_x by $macro_halo_y um"
    }
  }
  set intruders 0
  set example ""
  foreach inst $cells {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach macro $macros {
      set outline [$macro getBBox]
      if {$x > [microns [$outline xMin]] - $macro_halo_x && $x < [microns [$outline xMax]] + $macro_halo_x &&
          $y > [microns [$outline yMin]] - $macro_halo_y && $y < [microns [$outline yMax]] + $macro_halo_y} {
        incr intruders
        if {$example eq ""} {
          set example "[$inst getName] in the halo of [$macro getName]"
        }
        break
      }
    }
  }
  if {$intruders > 0} {
    lappend faults "$intruders cells inside a keep-out, such as $example"
  }
  report halo [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] == 0 ? "[llength $macros] macros with $macro_halo_x by $macro_halo_y um halos, no cell inside" : [join $faults "; "]}]
}

# TILES
# At the top, tiles stand in a grid with narrow channels, and each tile's number is
# tied to its place.
if {[info exists channel_max]} {
  run_check channels {
    set columns {}
    set rows {}
    foreach inst $macros {
      set box [$inst getBBox]
      lappend columns [list [microns [$box xMin]] [microns [$box xMax]]]
      lappend rows [list [microns [$box yMin]] [microns [$box yMax]]]
    }
    set columns [lsort -unique -real -index 0 $columns]
    set rows [lsort -unique -real -index 0 $rows]
    set gaps {}
    foreach {axis spans} [list x $columns y $rows] {
      for {set i 1} {$i < [llength $spans]} {incr i} {
        lappend gaps [expr {[lindex $spans $i 0] - [lindex $spans [expr {$i - 1}] 1]}]
      }
    }
    set west [expr {[lindex $columns 0 0] - [microns [$die xMin]]}]
    set east [expr {[microns [$die xMax]] - [lindex $columns end 1]}]
    set widest [tcl::mathfunc::max {*}$gaps]
    set narrowest [tcl::mathfunc::min {*}$gaps]
    report channels [expr {[llength $columns] == 4 && [llength $rows] == 2 && $widest <= $channel_max && $narrowest > 0 && $west <= $channel_max + 0.1}] \
      [format "%d columns and %d rows, channels %.2f to %.2f um (at most %.1f), west strip %.2f um, east strip %.2f um" \
        [llength $columns] [llength $rows] $narrowest $widest $channel_max $west $east]
  }

  run_check tile_id {
    set faults {}
    set tiles 0
    foreach inst $macros {
      if {![regexp $tile_index_pattern [plain_name [$inst getName]] -> index]} {
        lappend faults "[$inst getName] has no tile number in its name"
        continue
      }
      incr tiles
      for {set bit 0} {$bit < 3} {incr bit} {
        set iterm [$inst findITerm "tile_id\[$bit\]"]
        set value ""
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal]} {
              set master [[[$driver getInst] getMaster] getName]
              if {[string match TIEHI* $master]} {
                set value 1
              } elseif {[string match TIELO* $master]} {
                set value 0
              }
            }
          }
        }
        if {$value ne (($index >> $bit) & 1)} {
          lappend faults "tile $index tile_id\[$bit\] is tied to '$value'"
        }
      }
    }
    report tile_id [expr {[llength $faults] == 0 && $tiles == 8}] \
      [expr {[llength $faults] == 0 ? "$tiles tiles tied to their numbers" : [join [lrange $faults 0 4] "; "]}]
  }
}

# PINS
run_check pin_side {
  set faults {}
  set checked 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set planned ""
    foreach {edge patterns} $pin_sides {
      if {[matches_any $name $patterns]} {
        set planned $edge
        break
      }
    }
    set edge [pin_edge $bterm]
    incr checked
    if {$planned eq ""} {
      lappend faults "$name has no planned edge"
    } elseif {$edge ne $planned} {
      lappend faults "$name is $edge, planned $planned"
    }
  }
  foreach {patterns axis low high} $pin_bands {
    foreach bterm [$block getBTerms] {
      if {![matches_any [$bterm getName] $patterns] || [pin_edge $bterm] in {unplaced inside}} {
        continue
      }
      lassign [pin_centre $bterm] x y
      set share [expr {$axis eq "x" ? $x / $die_width : $y / $die_height}]
      if {$share < $low || $share > $high} {
        lappend faults [format "%s lies at %.2f of the die along %s, outside %.2f to %.2f" [$bterm getName] $share $axis $low $high]
      }
    }
  }
  if {[info exists pin_groups]} {
    foreach {west_prefix east_prefix} $pin_groups {
      foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string first $west_prefix $name] != 0} {
          continue
        }
        set partner [$block findBTerm $east_prefix[string range $name [string length $west_prefix] end]]
        if {$partner eq "NULL"} {
          lappend faults "$name has no partner $east_prefix*"
          continue
        }
        if {abs([lindex [pin_centre $bterm] 1] - [lindex [pin_centre $partner] 1]) > 0.001} {
          lappend faults "$name and [$partner getName] are at different heights"
        }
      }
    }
  }
  if {$checked == 0} {
    error "no signal ports"
  }
  set shown [lrange $faults 0 4]
  report pin_side [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] == 0 ? "$checked ports on their planned edges and bands" : "[llength $faults] faults: [join $shown {; }]"}]
}

# LAYERS
# The database keeps the flow's routing layers, a DEF does not, so a DEF is held to the
# flow's settings.
run_check signal_layer {
  set top_allowed [layer_number $top_signal_layer]
  set faults {}
  if {[string match *.odb $input]} {
    set highest [$block getMaxRoutingLayer]
    set highest_name [expr {$highest > 0 ? [[[[ord::get_db] getTech] findRoutingLayer $highest] getName] : "unset"}]
    if {$highest_name eq "unset" || [layer_number $highest_name] > $top_allowed} {
      lappend faults "the database routes signals up to $highest_name"
    }
    set source "the database's routing layers up to $highest_name"
  } else {
    set highest_name [lindex [split $signal_layers -] 1]
    if {[layer_number $highest_name] > $top_allowed} {
      lappend faults "the flow's settings route signals up to $highest_name"
    }
    set source "the flow's routing layers up to $highest_name"
  }
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[layer_number [[$box getTechLayer] getName]] > $top_allowed} {
          lappend faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  set wired 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr wired
    foreach layer_name [wire_layers $wire] {
      if {[layer_number $layer_name] > $top_allowed} {
        lappend faults "net [$net getName] on $layer_name"
        break
      }
    }
  }
  report signal_layer [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] == 0 ? "$source, pins and $wired wired nets at or below $top_signal_layer" : [join [lrange $faults 0 4] "; "]}]
}

run_check supply_pins {
  set faults {}
  foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
      lappend faults "no $net_name port"
      continue
    }
    set straps 0
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ne $supply_pin_layer} {
          lappend faults "$net_name pin on $layer"
          continue
        }
        if {$supply_pins_full_height && [microns [$box dy]] < $die_height - 0.001} {
          continue
        }
        incr straps
      }
    }
    if {$straps == 0} {
      lappend faults "$net_name has no [expr {$supply_pins_full_height ? "full-height " : ""}]pin on $supply_pin_layer"
    }
    lappend counts "$straps $net_name"
  }
  if {[info exists via_only_layers]} {
    foreach net_name {VDD VSS} {
      set net [$block findNet $net_name]
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] in $via_only_layers} {
            lappend faults "$net_name has a strap on [[$box getTechLayer] getName]"
            break
          }
        }
      }
    }
  }
  report supply_pins [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] == 0 ? "[join $counts { and }] pins on $supply_pin_layer[expr {[info exists via_only_layers] ? ", only vias on $via_only_layers" : ""}]" : [join [lrange $faults 0 4] "; "]}]
}

# SCAN
run_check scan_flops {
  set scan 0
  set exempt 0
  set faults {}
  set bad_enable 0
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr scan
      if {![driven_by_scan_enable [$inst findITerm SE]]} {
        incr bad_enable
      }
    } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
      if {[matches_any [plain_name [$inst getName]] $scan_exempt]} {
        incr exempt
      } else {
        lappend faults "[$inst getName] is a $master"
      }
    }
  }
  set gates 0
  set bad_gates 0
  foreach inst $cells {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      incr gates
      if {![driven_by_scan_enable [$inst findITerm SE]]} {
        incr bad_gates
      }
    }
  }
  if {$scan == 0} {
    lappend faults "no scan flops"
  }
  if {$bad_enable > 0} {
    lappend faults "$bad_enable scan flops whose SE is not driven from scan_en"
  }
  if {$gates == 0} {
    lappend faults "no clock gates"
  }
  if {$bad_gates > 0} {
    lappend faults "$bad_gates clock gates whose SE is not driven from scan_en"
  }
  set count [llength $faults]
  report scan_flops [expr {$count == 0}] \
    [expr {$count == 0 ? "$scan scan flops, $exempt plain flops in the reset synchronizers, $gates clock gates, all on scan_en" : "$count faults: [join [lrange $faults 0 4] {; }]"}]
}

run_check scan_ports {
  set missing {}
  foreach port $scan_ports {
    if {[$block findBTerm $port] eq "NULL"} {
      lappend missing $port
    }
  }
  report scan_ports [expr {[llength $missing] == 0}] \
    [expr {[llength $missing] == 0 ? "[llength $scan_ports] chain ports present" : "missing [join $missing {, }]"}]
}


puts "floorplan check of $level: $failures of [llength $results] checks failed"
exit [expr {$failures > 0 ? 1 : 0}]
