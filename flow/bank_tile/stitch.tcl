source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/bank_tile/settings.tcl

read_libraries SS
load_stage 4_place
apply_cell_list
read_constraints $::env(SDC)
set_parasitics_model

set block [ord::get_db_block]

# CLOCK GATE TEST ENABLES
# Every clock gate's SE must come from scan_en through buffers or an even number of
# inverters, so that the gates stay open while the chains shift.
proc trace_to_port {iterm} {
  set inversions 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list "" $inversions]
    }
    set ports [$net getBTerms]
    if {[llength $ports] == 1} {
      return [list [[lindex $ports 0] getName] $inversions]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return [list "" $inversions]
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      return [list "" $inversions]
    }
    set iterm [[$driver getInst] findITerm A]
  }
}

set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [trace_to_port [$inst findITerm SE]] port inversions
  if {$port ne "scan_en" || $inversions % 2 != 0} {
    error "clock gate [$inst getName] has its test enable from '$port' with $inversions inversions"
  }
  incr gates
}
puts "flow: $gates clock gates take their test enable from scan_en"

# CHAIN MEMBERS
set members {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[matches_any [plain_name [$inst getName]] $scan_exempt]} {
    error "[$inst getName] is a reset synchronizer flop with a scan input"
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "[$inst getName] already has its scan input connected"
  }
  lappend members $inst
}
if {[llength $members] == 0} {
  error "no scan flops to stitch"
}

# ORDER
# Chains fan out from the scan pins in the middle of the south edge. The flops are cut
# into four sectors of equal count by their angle around the pins, west to east, one
# sector a chain. Each chain runs outwards through the west half of its sector and back
# through the east half, snaking along rings of ring_width, so that it starts and ends
# beside its pins.
set chain_count 4
set ring_width 3.0

proc pin_centre {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set pin_x 0.0
set pin_y 0.0
for {set k 0} {$k < $chain_count} {incr k} {
  foreach port [list "scan_in\[$k\]" "scan_out\[$k\]"] {
    lassign [pin_centre $port] x y
    set pin_x [expr {$pin_x + $x / (2.0 * $chain_count)}]
    set pin_y [expr {$pin_y + $y / (2.0 * $chain_count)}]
  }
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set polar {}
foreach inst $members {
  lassign [inst_centre $inst] x y
  set dx [expr {$x - $pin_x}]
  set dy [expr {$y - $pin_y}]
  lappend polar [list $inst [expr {atan2($dy, $dx)}] [expr {hypot($dx, $dy)}]]
}
set polar [lsort -real -decreasing -index 1 $polar]

# Rings outwards (or inwards), each ring walked in the other direction from the last.
proc snake {flops ring_width outwards} {
  set rings {}
  foreach flop $flops {
    dict lappend rings [expr {int([lindex $flop 2] / $ring_width)}] $flop
  }
  set order {}
  set forward 1
  foreach ring [lsort -integer [expr {$outwards ? "-increasing" : "-decreasing"}] [dict keys $rings]] {
    set direction [expr {$forward ? "-decreasing" : "-increasing"}]
    foreach flop [lsort -real $direction -index 1 [dict get $rings $ring]] {
      lappend order [lindex $flop 0]
    }
    set forward [expr {!$forward}]
  }
  return $order
}

set chains {}
set total [llength $polar]
for {set k 0} {$k < $chain_count} {incr k} {
  set first [expr {$k * $total / $chain_count}]
  set last [expr {($k + 1) * $total / $chain_count - 1}]
  set sector [lrange $polar $first $last]
  set middle [expr {[llength $sector] / 2}]
  set outward [snake [lrange $sector 0 [expr {$middle - 1}]] $ring_width 1]
  set inward [snake [lrange $sector $middle end] $ring_width 0]
  lappend chains [concat $outward $inward]
}

# STITCHING
# The scan flops have only QN, so every hop inverts. The synthesized netlist ties each
# scan output low through a buffer. The tie cell goes and the buffer is kept to drive
# the port from the chain's last flop.
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[plain_name [$inst getName]]_scan"]
    $iterm connect $net
  }
  return $net
}

proc port_driver {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "$port has no driver"
}

for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$k\]"]
    $scan_in connect $net
  }
  set length 0.0
  lassign [pin_centre "scan_in\[$k\]"] last_x last_y
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
    lassign [inst_centre $inst] x y
    set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
  }

  set buffer [port_driver "scan_out\[$k\]"]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    error "scan_out\[$k\] is driven by [[$buffer getMaster] getName], not by a buffer"
  }
  set tie_net [[$buffer findITerm A] getNet]
  [$buffer findITerm A] disconnect
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        error "scan_out\[$k\] buffer input is shared with [[$iterm getInst] getName]"
      }
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }
  [$buffer findITerm A] connect $net
  lassign [pin_centre "scan_out\[$k\]"] x y
  set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
  puts [format "flow: chain %d has %d flops, %.0f um from scan_in\[%d\] to scan_out\[%d\]" \
    $k [llength $chain] $length $k $k]
}

# CHAIN CHECK
set open 0
foreach inst $members {
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    incr open
  }
}
set lengths [lmap chain $chains {llength $chain}]
if {$open > 0 || [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "chains are open ($open flops) or unbalanced ($lengths)"
}
puts "flow: [llength $members] scan flops in $chain_count chains of $lengths"

# PORT BUFFERS
# Every input gets a buffer at its pin, so that no port drives logic directly. The
# buffer also takes the place of a hold buffer on the ports' zero minimum delay.
# scan_en is held at 0 by case analysis in the functional constraints, so repair is
# told to build its tree too.
buffer_ports -inputs
estimate_parasitics -placement
repair_design -case_ports

# LEGALIZATION
detailed_placement
connect_supplies
check_macros

estimate_parasitics -placement
report_placed_timing $stage_dir/4_1_stitch_timing.rpt

save_stage 4_1_stitch
