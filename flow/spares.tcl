# PLAN
# Kit cells with their counts, the tie cell, and this level's clusters, from the plan file.
proc read_spare_plan {plan_file level} {
  set handle [open $plan_file]
  set lines [split [read $handle] "\n"]
  close $handle
  set kit {}
  set tie ""
  set clusters {}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    switch -- [lindex $line 0] {
      cell {
        lassign $line - master count
        lappend kit $master $count
      }
      tie {
        set tie [lindex $line 1]
      }
      cluster {
        lassign $line - cluster_level name x y clock
        if {$cluster_level eq $level} {
          lappend clusters [list $name $x $y $clock]
        }
      }
      default {
        error "$plan_file: unknown line '$line'"
      }
    }
  }
  if {[llength $kit] == 0 || $tie eq "" || [llength $clusters] == 0} {
    error "$plan_file holds no kit, tie cell or cluster for $level"
  }
  return [list $kit $tie $clusters]
}

# Short cell name for instance names, such as nand2x1 for NAND2x1_ASAP7_75t_L.
proc spare_cell_name {master} {
  return [string tolower [lindex [split $master _] 0]]
}

# OCCUPIED ROW SPANS
# Placed cells, macros with their halos and placement blockages that overlap a row, as
# x intervals in database units.
proc row_spans {row} {
  set block [ord::get_db_block]
  set box [$row getBBox]
  set spans {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set inst_box [$inst getBBox]
    set x0 [$inst_box xMin]
    set x1 [$inst_box xMax]
    set y0 [$inst_box yMin]
    set y1 [$inst_box yMax]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set x0 [expr {$x0 - [$halo xMin]}]
      set x1 [expr {$x1 + [$halo xMax]}]
      set y0 [expr {$y0 - [$halo yMin]}]
      set y1 [expr {$y1 + [$halo yMax]}]
    }
    if {$y0 < [$box yMax] && $y1 > [$box yMin]} {
      lappend spans [list $x0 $x1]
    }
  }
  foreach blockage [$block getBlockages] {
    set blockage_box [$blockage getBBox]
    if {[$blockage_box yMin] < [$box yMax] && [$blockage_box yMax] > [$box yMin]} {
      lappend spans [list [$blockage_box xMin] [$blockage_box xMax]]
    }
  }
  return $spans
}

# First free x at or after x for a cell of width in the row, on the site grid.
proc free_x {row spans x width} {
  set origin [[$row getBBox] xMin]
  set site [[$row getSite] getWidth]
  set x [expr {$origin + int(ceil(double($x - $origin) / $site)) * $site}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $spans {
      lassign $span x0 x1
      if {$x < $x1 && $x + $width > $x0} {
        set x [expr {$origin + int(ceil(double($x1 - $origin) / $site)) * $site}]
        set moved 1
      }
    }
  }
  if {$x + $width > [[$row getBBox] xMax]} {
    error "row [$row getName] has no room for a spare at [microns $x] um"
  }
  return $x
}

# Row segment that holds the point (x, y), in database units. Rows are cut at the macros.
proc row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      return $row
    }
  }
  error "no row at ([microns $x], [microns $y]) um"
}

# PLACEMENT
# Each cluster takes three rows around its centre. A spare and its tie cell stand side
# by side, and the pairs are dealt to the rows in order, so that each row holds about a
# third of the cluster's width.
set spare_rows 3

proc place_spare_cluster {cluster kit tie_master} {
  global spare_rows
  set db [ord::get_db]
  set block [ord::get_db_block]
  lassign $cluster name centre_x centre_y clock
  set clock_net NULL
  if {$clock ne "-"} {
    set clock_term [$block findBTerm $clock]
    if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} {
      error "spare cluster $name: clock $clock has no port net"
    }
    set clock_net [$clock_term getNet]
  }
  set tie [$db findMaster $tie_master]

  set pairs {}
  set index 0
  foreach {master_name count} $kit {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare cell $master_name is not in the libraries"
    }
    if {$clock eq "-" && [$master findMTerm CLK] ne "NULL"} {
      continue
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend pairs [list $master [format "spare_%s_%02d" $name $index]]
      incr index
    }
  }
  set total 0
  foreach pair $pairs {
    incr total [expr {[[lindex $pair 0] getWidth] + [$tie getWidth]}]
  }
  set row_width [expr {$total / $spare_rows}]

  set middle [row_at [dbu $centre_x] [dbu $centre_y]]
  set row_height [[$middle getBBox] dy]
  set first_y [expr {[[$middle getBBox] yMin] - ($spare_rows / 2) * $row_height}]
  set start_x [expr {[dbu $centre_x] - $row_width / 2}]
  set row_number 0
  set row [row_at [dbu $centre_x] $first_y]
  set spans [row_spans $row]
  set x $start_x
  set used 0
  set placed {}
  foreach pair $pairs {
    lassign $pair master base
    if {$used >= $row_width && $row_number < $spare_rows - 1} {
      incr row_number
      set row [row_at [dbu $centre_x] [expr {$first_y + $row_number * $row_height}]]
      set spans [row_spans $row]
      set x $start_x
      set used 0
    }
    foreach {cell inst_name} [list $master "${base}_[spare_cell_name [$master getName]]" $tie "${base}_tie"] {
      set width [$cell getWidth]
      set x [free_x $row $spans $x $width]
      set inst [odb::dbInst_create $block $cell $inst_name]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus PLACED
      lappend spans [list $x [expr {$x + $width}]]
      lappend placed $inst
      set x [expr {$x + $width}]
      incr used $width
    }

    # TIE-OFF
    set spare [$block findInst "${base}_[spare_cell_name [$master getName]]"]
    set tie_inst [$block findInst "${base}_tie"]
    set tie_net [odb::dbNet_create $block "${base}_lo"]
    foreach iterm [$tie_inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $tie_net
      }
    }
    foreach iterm [$spare getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      switch -- [[$iterm getMTerm] getName] {
        CLK {
          $iterm connect $clock_net
        }
        SE {
          $iterm connect [[$block findBTerm scan_en] getNet]
        }
        SI {
        }
        default {
          $iterm connect $tie_net
        }
      }
    }
    $tie_net setDoNotTouch 1
    $tie_inst setDoNotTouch 1
    if {[$spare findITerm CLK] eq "NULL"} {
      $spare setDoNotTouch 1
    }
  }
  return $placed
}

# KEEP-OUTS
# A cluster keeps 10 um from every port and tile pin, 20 um from the clock ports where
# the trunks start, and 1 um from every macro's halo, and lies inside the core.
proc check_spare_cluster {name insts clocks} {
  set block [ord::get_db_block]
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set core [$block getCoreArea]
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    error "spare cluster $name lies outside the core"
  }
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set limit [expr {[$bterm getName] in $clocks ? 20.0 : 10.0}]
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      set dx [expr {max(0, max([$box xMin] - $x1, $x0 - [$box xMax]))}]
      set dy [expr {max(0, max([$box yMin] - $y1, $y0 - [$box yMax]))}]
      if {[microns [expr {hypot($dx, $dy)}]] < $limit} {
        error "spare cluster $name lies [format %.1f [microns [expr {hypot($dx, $dy)}]]] um from pin [$bterm getName]"
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }

    # The pins of a hardened tile count as the level's own, those of an SRAM don't.
    if {![string match fakeram* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
          continue
        }
        set box [$iterm getBBox]
        set dx [expr {max(0, max([$box xMin] - $x1, $x0 - [$box xMax]))}]
        set dy [expr {max(0, max([$box yMin] - $y1, $y0 - [$box yMax]))}]
        if {[microns [expr {hypot($dx, $dy)}]] < 10.0} {
          error "spare cluster $name lies [format %.1f [microns [expr {hypot($dx, $dy)}]]] um from pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margin [dbu 1.0]
    set halo_sides {0 0 0 0}
    if {$halo ne "NULL"} {
      set halo_sides [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    }
    lassign $halo_sides left bottom right top
    set mx0 [expr {[$box xMin] - $left - $margin}]
    set my0 [expr {[$box yMin] - $bottom - $margin}]
    set mx1 [expr {[$box xMax] + $right + $margin}]
    set my1 [expr {[$box yMax] + $top + $margin}]
    if {$x0 < $mx1 && $mx0 < $x1 && $y0 < $my1 && $my0 < $y1} {
      error "spare cluster $name lies within 1 um of [$inst getName] and its halo"
    }
  }
  return [format "%.2f %.2f %.2f %.2f" [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
}

proc place_spares {plan_file level} {
  lassign [read_spare_plan $plan_file $level] kit tie clusters
  set clocks [lsearch -all -inline -not [lsort -unique [lmap cluster $clusters {lindex $cluster 3}]] -]
  set spares 0
  foreach cluster $clusters {
    set insts [place_spare_cluster $cluster $kit $tie]
    set box [check_spare_cluster [lindex $cluster 0] $insts $clocks]
    foreach inst $insts {
      $inst setPlacementStatus FIRM
    }
    incr spares [expr {[llength $insts] / 2}]
    puts "flow: spare cluster [lindex $cluster 0] of [expr {[llength $insts] / 2}] spares and their ties at ($box) um"
  }
  puts "flow: $spares spares in [llength $clusters] clusters, each with its own tie cell"
}
