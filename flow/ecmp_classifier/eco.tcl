source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/ecmp_classifier/settings.tcl

read_top_libraries {SS FF}
read_db $::env(START_DATABASE)
apply_cell_list
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
free_scan_enable
set_parasitics_model

set block [ord::get_db_block]
set db [ord::get_db]

# NAMES
# The edit names cells and nets as Verilog does, without the database's escapes.
set instances {}
foreach inst [$block getInsts] {
  dict set instances [plain_name [$inst getName]] $inst
}
set nets {}
foreach net [$block getNets] {
  dict set nets [plain_name [$net getName]] $net
}

# A new cell or net takes the database's form of its name, with the brackets escaped as
# the 1.0 netlist reader left them. Extraction writes every name escaped, so a bare
# bracket leaves the pins of the new cell out of the sign-off parasitics.
proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc edit_instance {name} {
  global instances
  if {![dict exists $instances $name]} {
    error "the edit names cell $name, which the database lacks"
  }
  return [dict get $instances $name]
}

proc edit_net {name} {
  global nets
  if {![dict exists $nets $name]} {
    error "the edit names net $name, which the database lacks"
  }
  return [dict get $nets $name]
}

proc moved_count {} {
  global start_places
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] && [lrange [dict get $start_places $name] 0 1] ne [$inst getLocation]} {
      incr moved
    }
  }
  return $moved
}

proc is_fill {inst} {
  set master [$inst getMaster]
  return [expr {[$master isFiller] || [string match DECAP* [$master getName]]}]
}

proc is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} [$master getName]]}]
}

proc has_load {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# Logic cells none of whose outputs reaches a load.
proc unloaded_gates {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_fill $inst] || [is_sequential $inst] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      continue
    }
    set loaded 0
    set outputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && [has_load $net]} {
          set loaded 1
        }
      }
    }
    if {$outputs > 0 && !$loaded} {
      lappend found [$inst getName]
    }
  }
  return $found
}

set unloaded_before [llength [unloaded_gates]]

# Places of the cells that stand before the edit, to hold them to at the end.
set start_places {}
foreach inst [$block getInsts] {
  if {![is_fill $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
}
set cells_before [count_cells]

# EDIT
# The routing layers are those of the 1.0 global route, which the database does not keep.
set_routing_layers -signal $signal_layers -clock $signal_layers
global_route -start_incremental

set added {}
set touched {}
set released {}
set removed 0
set handle [open $::env(EDIT)]
set number 0
foreach line [split [read $handle] "\n"] {
  incr number
  if {[string trim $line] eq ""} {
    continue
  }
  set words [split $line " "]
  switch -- [lindex $words 0] {
    cell {
      lassign $words - name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "edit line $number: no cell $master_name"
      }
      if {[dict exists $instances $name]} {
        error "edit line $number: cell $name exists already"
      }
      set inst [odb::dbInst_create $block $master [database_name $name]]
      dict set instances $name $inst
      lappend added $inst
    }
    net {
      set name [lindex $words 1]
      if {[dict exists $nets $name]} {
        error "edit line $number: net $name exists already"
      }
      dict set nets $name [odb::dbNet_create $block [database_name $name]]
    }
    connect {
      lassign $words - name pin net_name
      set iterm [[edit_instance $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "edit line $number: $name has no pin $pin"
      }
      set net [edit_net $net_name]
      $iterm connect $net
      dict set touched [$net getName] 1
    }
    disconnect {
      lassign $words - name pin
      set iterm [[edit_instance $name] findITerm $pin]
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        $iterm disconnect
        lappend released [$net getName]
        dict set touched [$net getName] 1
      }
    }
    remove {
      set inst [edit_instance [lindex $words 1]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          lappend released [$net getName]
          dict set touched [$net getName] 1
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    default {
      error "edit line $number is not read: $line"
    }
  }
}
close $handle
puts "flow: edit applied, [llength $added] cells added, $removed registers removed, [llength $released] pins released"

# SCAN TWINS
# Synthesis gives plain flops. Each new one is swapped for its scan twin under the same
# name, as in the 1.0 scan stage, and is stitched once it is placed.
set new_flops {}
set swapped_added {}
foreach inst $added {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_pairs $master_name]} {
    if {[regexp {^(DFF|DHL|DLL|ASYNC_DFF)} $master_name]} {
      error "new register [$inst getName] ($master_name) has no scan twin"
    }
    lappend swapped_added $inst
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach pin {CLK D QN} {
    dict set pins $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_pairs $master_name]] $name]
  dict for {pin net} $pins {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  dict set instances $name $scan
  lappend swapped_added $scan
  lappend new_flops $scan
}
set added $swapped_added
puts "flow: [llength $new_flops] new registers swapped to scan flops"

# NEW CLOCK GATES
# Synthesis gives the weakest clock gate, which the 1.0 clock tree had replaced. A new
# gate takes the cell of an old gate on the same clock leaf.
foreach inst $added {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  foreach iterm [$leaf getITerms] {
    set other [$iterm getInst]
    if {$other ne $inst && [string match ICG* [[$other getMaster] getName]]} {
      $inst swapMaster [$other getMaster]
      break
    }
  }
  puts "flow: new clock gate [$inst getName] is [[$inst getMaster] getName] on [$leaf getName]"
}

# SWEEP
# A logic cell that the edit left without a load goes, and the cells before it follow
# once they have no load either.
set swept {}
while {[llength $released] > 0} {
  set released [lassign $released net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [has_load $net]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[is_sequential $inst]} {
    puts "flow: register [$inst getName] keeps no load"
    continue
  }
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_load [$iterm getNet]]} {
      set loaded 1
    }
  }
  if {$loaded} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL"} {
      lappend released [$input getName]
      dict set touched [$input getName] 1
    }
  }
  lappend swept [$inst getName]
  odb::dbInst_destroy $inst
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
puts "flow: [llength $swept] cells swept"
set handle [open $stage_dir/eco_swept.txt w]
puts $handle [join [lmap name $swept {plain_name $name}] "\n"]
close $handle

# LOAD CHECK
set unloaded [unloaded_gates]
if {[llength $unloaded] > $unloaded_before} {
  error "the edit left [expr {[llength $unloaded] - $unloaded_before}] more logic cells without a load, such as [lindex $unloaded end]"
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin in {SI SE} && $inst in $new_flops} {
      continue
    }
    if {[$iterm getNet] eq "NULL" && [$iterm isInputSignal]} {
      error "new cell [$inst getName] has its input $pin open"
    }
  }
}
puts "flow: $unloaded_before logic cells without a load before the edit and [llength $unloaded] after"

# FIRST PLACES
# Each new cell starts at the mean place of the pins that it connects to, on nets of up
# to 20 pins, so that a reset or enable tree does not pull it away. A tile's pin counts
# where it lies, not at the tile's centre. Cells that reach only other new cells wait
# for those.
proc neighbours_centre {inst {max_pins 20}} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > $max_pins} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} {
        continue
      }
      set box [$other getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set waiting $added
set max_pins 20
while {[llength $waiting] > 0} {
  set left {}
  foreach inst $waiting {
    set centre [neighbours_centre $inst $max_pins]
    if {$centre eq {}} {
      lappend left $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  if {[llength $left] == [llength $waiting]} {
    if {$max_pins > 20} {
      error "[llength $left] new cells connect to no placed cell, such as [[lindex $left 0] getName]"
    }
    set max_pins 1000000
  }
  set waiting $left
}

# A second pass counts the other new cells too, which draws chains of new cells together.
foreach inst $added {
  set centre [neighbours_centre $inst]
  if {$centre ne {}} {
    $inst setLocation {*}$centre
  }
}

# ROOM
# All fill and decaps go, and the rows are filled again once the new cells and the
# buffers of repair stand. Repair legalizes around the cells it changes and can push
# fill and locked cells aside, which only an empty row lets the placer undo.
set cleared 0
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    odb::dbInst_destroy $inst
    incr cleared
  }
}
puts "flow: $cleared fill and decap cells removed"

# ECO PLACEMENT
# Every cell that stood before is locked, so that only the new cells move.
set new_names {}
foreach inst $added {
  dict set new_names [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "flow: [llength $added] new cells placed with [llength $locked] cells locked, [moved_count] kept cells moved"

# SCAN CHAINS
# Each chain is walked back from its scan_out port to tile 7. Its flops after the
# latch scan_lockup_<k>_core and before scan_lockup_<k>_register are clocked by
# clk_core, and those between the two latches by clk_reg.
proc walk_chain {k} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_out\[$k\]"] getNet]
  set clock clk_core
  set flops {}
  set lockups {}
  set inversions 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "chain $k reaches net [$net getName], which has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      break
    }
    if {[string match scan_lockup_* [$inst getName]]} {
      lappend lockups [$inst getName]
      set clock [expr {[string match *_core [$inst getName]] ? "clk_reg" : "clk_core"}]
      set net [[$inst findITerm D] getNet]
    } elseif {[is_scan_flop $inst]} {
      lappend flops [list $inst $clock]
      incr inversions
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      error "chain $k passes [$inst getName] ($master)"
    }
    if {$net eq "NULL"} {
      error "chain $k is open at [$inst getName]"
    }
  }
  return [list [lreverse $flops] $inversions [lreverse $lockups]]
}

# The clock port that reaches a register through buffers, inverters and clock gates.
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      set iterm [$source findITerm A]
    } elseif {[string match ICG* $master]} {
      set iterm [$source findITerm CLK]
    } else {
      return ""
    }
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each new flop goes in just ahead of the nearest chained flop of its own clock, so it
# stays in that clock's part of the chain, takes that flop's scan input and scan enable
# leaf, and drives its scan input. No chain takes more than an even share, which keeps
# the four within one flop of each other, as the 1.0 stitch does.
set chained {}
set chain_flops {}
for {set k 0} {$k < $chain_count} {incr k} {
  lassign [walk_chain $k] flops
  dict set chain_flops $k [llength $flops]
  foreach entry $flops {
    lassign $entry inst clock
    lappend chained [list $inst $clock $k {*}[centre $inst]]
  }
}
set share [expr {([tcl::mathop::+ {*}[dict values $chain_flops]] + [llength $new_flops] + $chain_count - 1) / $chain_count}]
foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops] {
  set clock [clock_port $flop]
  lassign [centre $flop] x y
  set best {}
  set best_distance Inf
  foreach entry $chained {
    lassign $entry inst inst_clock k inst_x inst_y
    if {$inst_clock ne $clock || [dict get $chain_flops $k] >= $share} {
      continue
    }
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$distance < $best_distance} {
      set best $entry
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "no scan chain takes [$flop getName], clocked from '$clock'"
  }
  lassign $best next - k
  set next_input [$next findITerm SI]
  set chain_net [$next_input getNet]
  $next_input disconnect
  [$flop findITerm SI] connect $chain_net
  set output [[$flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "[$flop getName]_scan"]
    [$flop findITerm QN] connect $output
  }
  $next_input connect $output
  set enable [[$next findITerm SE] getNet]
  [$flop findITerm SE] connect $enable
  foreach net [list $chain_net $output $enable] {
    dict set touched [$net getName] 1
  }
  dict incr chain_flops $k
  lappend chained [list $flop $clock $k $x $y]
}
puts "flow: [llength $new_flops] new scan flops stitched, chains hold [join [dict values $chain_flops] {, }] top flops"

# TIMING REPAIR
# The new cones are timed on placement parasitics and repaired like the 1.0 global
# route stage, and the cells that repair adds are legalized with the rest still locked.
# Setup is repaired to 45 ps, since the extracted wires of the new cells took 28 ps back.
# Repair on the routed layout is left out, because it moves locked cells.
estimate_parasitics -placement
puts "flow: before repair on the new cells"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# Repair sizes every cell of the level together unless it is held, so each cell that stood
# before is dont-touch for it, and only the new cells and the buffers it adds change.
foreach inst $locked {
  $inst setDoNotTouch 1
}
set cells_before_repair [count_cells]
repair_design
puts "flow: [moved_count] kept cells moved after repair_design"
repair_timing -setup -skip_pin_swap -skip_cell_moves -skip_placing_again -skip_last_gasp -setup_margin 45
puts "flow: [moved_count] kept cells moved after repair_timing"
repair_hold 5
puts "flow: [moved_count] kept cells moved after hold repair"
foreach inst $locked {
  $inst setDoNotTouch 0
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "flow: [expr {[count_cells] - $cells_before_repair}] cells added by repair"

# RESTORED PLACES
# Repair legalizes the cells it changes and pushed 1,700 locked cells aside while the
# rows still held fill. Any kept cell that moved goes back to its place, and the new
# cells are legalized again around it.
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} {
    continue
  }
  lassign [dict get $start_places $name] x y orient
  if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
    $inst setOrient $orient
    $inst setLocation $x $y
    incr restored
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "flow: $restored cells moved by repair put back in their places"

set fill_cells {}
foreach flavour {R L SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${size}_ASAP7_75t_$flavour
  }
}
filler_placement -prefix ECO_FILL_ $fill_cells
connect_supplies
check_placement

estimate_parasitics -placement
puts "flow: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ROUTING
# The wires of every net whose pins changed are taken out and routed again.
set rerouted 0
set handle [open $stage_dir/eco_nets.txt w]
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $handle [plain_name $name]
  incr rerouted
}
close $handle
puts "flow: $rerouted nets to route again"

global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_signal_layer \
  -output_drc $stage_dir/5_2_route_drc.rpt -verbose 1
set markers [router_violations $stage_dir/5_2_route_drc.rpt]
puts "flow: $markers router violations left by the incremental route"

# FULL ROUTE
# Where the incremental route does not close, every signal wire is taken out and the
# level is routed again from the start, which takes about 13 minutes. The incremental
# route left 22,000 violations while new cells stood far from their loads.
if {$markers > 0} {
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts "flow: all $rerouted signal nets to route again"
  global_route -congestion_report_file $stage_dir/5_2_route_congestion.rpt
  detailed_route -bottom_routing_layer M2 -top_routing_layer $top_signal_layer \
    -output_drc $stage_dir/5_2_route_drc.rpt -verbose 1
  set markers [router_violations $stage_dir/5_2_route_drc.rpt]
  puts "flow: $markers router violations left by the full route"
}

if {$markers > 0} {
  error "$markers router violations, listed in $stage_dir/5_2_route_drc.rpt"
}

check_wiring
puts "flow: [expr {[count_cells] - $cells_before}] cells more than at the start, [count_cells] in all"

# CHAIN LIST
# The same lines as the 1.0 stitch stage writes, for the scan-shift run on the ECO netlist.
set handle [open $stage_dir/scan_chains.txt w]
for {set k 0} {$k < $chain_count} {incr k} {
  lassign [walk_chain $k] flops inversions lockups
  set line "chain $k top_flops [llength $flops] top_inversions $inversions"
  foreach lockup $lockups {
    append line " lockup $lockup"
  }
  puts $handle "$line tiles 8"
}
close $handle
save_stage 5_2_route
