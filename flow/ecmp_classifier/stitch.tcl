source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/ecmp_classifier/settings.tcl

read_top_libraries SS
load_stage 4_place
apply_cell_list
read_constraints $::env(SDC)
set_parasitics_model

set block [ord::get_db_block]

# CLOCK GATE TEST ENABLES
# Every clock gate's SE must come from scan_en through buffers or an even number of
# inverters, so that the gates stay open while the chains shift.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follows a pin back through buffers, inverters and (for clocks) clock gates to a port.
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
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list "" $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
      set iterm [$inst findITerm A]
    } elseif {[string match BUF* $master]} {
      set iterm [$inst findITerm A]
    } elseif {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      return [list "" $inversions]
    }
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

# CHAIN MEMBERS BY CLOCK
set members [dict create clk_core {} clk_reg {}]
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
  lassign [trace_to_port [$inst findITerm CLK]] clock inversions
  if {![dict exists $members $clock] || $inversions != 0} {
    error "[$inst getName] is clocked from '$clock' with $inversions inversions"
  }
  dict lappend members $clock $inst
}
dict for {clock flops} $members {
  if {[llength $flops] < $chain_count} {
    error "only [llength $flops] scan flops on $clock"
  }
  puts "flow: [llength $flops] scan flops on $clock"
}

# ORDER
# Each clock's flops are cut into chain_count bands of equal count by height, and
# each band is walked from nearest flop to nearest flop, starting where its chain
# comes in. A synchronizer's first stage never ends a band, because the band's last
# flop drives a lockup latch or a port.
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc nearest_walk {flops x y} {
  set left [lmap inst $flops {concat $inst [inst_centre $inst]}]
  set order {}
  while {[llength $left] > 0} {
    set best 0
    set best_distance Inf
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] inst x y
    lappend order $inst
    set left [lreplace $left $best $best]
  }
  set last [lindex $order end]
  if {[string match *first_stage* [$last getName]]} {
    set order [linsert [lrange $order 0 end-1] end-1 $last]
  }
  return $order
}

proc bands {flops count} {
  set by_height [lsort -real -index 1 [lmap inst $flops {list $inst [lindex [inst_centre $inst] 1]}]]
  set result {}
  set total [llength $by_height]
  for {set k 0} {$k < $count} {incr k} {
    set band [lrange $by_height [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    lappend result [lmap entry $band {lindex $entry 0}]
  }
  return $result
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set register_bands [bands [dict get $members clk_reg] $chain_count]
set core_bands [bands [dict get $members clk_core] $chain_count]

# STITCHING
# The netlist already runs chain k from scan_in[k] through chain k of tiles 0 to 7
# to scan_out[k]. The top's flops go after tile 7, which stands beside the east
# strip: its band of clk_core flops, a lockup latch that clk_core opens while low,
# its band of clk_reg flops, and a buffer to scan_out[k]. The scan flops have only
# QN, so every flop inverts; the latch and the buffer do not.
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[plain_name [$inst getName]]_scan"]
    $iterm connect $net
  }
  return $net
}

# The port that a net reaches through a chain of single-fanout buffers, if any.
proc buffered_port {net} {
  while {1} {
    set ports [$net getBTerms]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $ports] == 1 && [llength $loads] == 0} {
      return [[lindex $ports 0] getName]
    }
    if {[llength $ports] != 0 || [llength $loads] != 1} {
      return ""
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm Y] getNet]
  }
}

proc place_beside {inst other} {
  lassign [inst_centre $other] x y
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
}

set tile_tail [find_one_instance {gen_tile\[7\].u_tile}]
set core_clock [[$block findBTerm clk_core] getNet]
set lockup_master [[ord::get_db] findMaster $lockup_cell]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set chain_file [open $stage_dir/scan_chains.txt w]
for {set k 0} {$k < $chain_count} {incr k} {
  set tile_output [$tile_tail findITerm "scan_out\[$k\]"]
  set port_net [$tile_output getNet]
  if {$port_net eq "NULL" || [buffered_port $port_net] ne "scan_out\[$k\]"} {
    error "tile 7 scan_out\[$k\] does not reach the port scan_out\[$k\] through buffers alone"
  }
  $tile_output disconnect
  set net [odb::dbNet_create $block "tile_scan_out_$k"]
  $tile_output connect $net

  set core_order [nearest_walk [lindex $core_bands $k] {*}[pin_centre $tile_output]]
  set register_order [nearest_walk [lindex $register_bands $k] {*}[inst_centre [lindex $core_order end]]]

  lassign [pin_centre $tile_output] last_x last_y
  set length 0.0
  foreach inst [concat $core_order $register_order] {
    lassign [inst_centre $inst] x y
    set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
  }

  set flops 0
  foreach inst $core_order {
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
    incr flops
  }

  set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$k"]
  place_beside $lockup [lindex $core_order end]
  [$lockup findITerm D] connect $net
  [$lockup findITerm CLK] connect $core_clock
  set net [output_net $lockup Q]

  foreach inst $register_order {
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
    incr flops
  }

  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
  place_beside $buffer [lindex $register_order end]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net

  puts $chain_file "chain $k top_flops $flops top_inversions $flops lockup scan_lockup_$k tiles 8"
  puts [format "flow: chain %d runs through tiles 0 to 7, %d top flops (%d clk_reg after the lockup latch), %.0f um" \
    $k $flops [llength $register_order] $length]
}
close $chain_file

# CHAIN CHECK
set open 0
dict for {clock flops} $members {
  foreach inst $flops {
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open > 0} {
  error "$open scan flops are left off the chains"
}
for {set k 0} {$k < 8} {incr k} {
  set tile [find_one_instance "gen_tile\\\[$k\\\].u_tile"]
  foreach pin [list "scan_in\[0\]" "scan_in\[1\]" "scan_in\[2\]" "scan_in\[3\]" scan_en] {
    if {[[$tile findITerm $pin] getNet] eq "NULL"} {
      error "tile $k has $pin open"
    }
  }
}

# PORT BUFFERS
# Every input gets a buffer at its pin. scan_en is held at 0 by case analysis in the
# functional constraints, so repair is told to build its tree too.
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
write_verilog $stage_dir/4_1_stitch.v
