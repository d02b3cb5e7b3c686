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
# strip: half of its clk_core flops, a lockup latch that clk_core opens while low,
# its clk_reg flops, a lockup latch that clk_reg opens while low, the other half of
# its clk_core flops and a buffer to scan_out[k]. So no register-domain flop or
# latch drives a port or a tile pin, and every chain ends on a clk_core flop. The
# scan flops have only QN, so every flop inverts; the latches and the buffer do not.
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[plain_name [$inst getName]]_scan"]
    $iterm connect $net
  }
  return $net
}

# The port that a net reaches downstream through single-fanout buffers, if any.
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

# The port that drives a net upstream through buffers, if any.
proc source_port {net} {
  while {1} {
    set ports [$net getBTerms]
    if {[llength $ports] == 1} {
      return [[lindex $ports 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc place_beside {inst other} {
  lassign [inst_centre $other] x y
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
}

proc walk_length {x y insts} {
  set length 0.0
  foreach inst $insts {
    lassign [inst_centre $inst] next_x next_y
    set length [expr {$length + abs($next_x - $x) + abs($next_y - $y)}]
    set x $next_x
    set y $next_y
  }
  return $length
}

set tile_tail [find_one_instance {gen_tile\[7\].u_tile}]
set core_clock [[$block findBTerm clk_core] getNet]
set register_clock [[$block findBTerm clk_reg] getNet]
set lockup_master [[ord::get_db] findMaster $lockup_cell]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

proc add_lockup {name clock_net input_net beside} {
  global block lockup_master
  set lockup [odb::dbInst_create $block $lockup_master $name]
  place_beside $lockup $beside
  [$lockup findITerm D] connect $input_net
  [$lockup findITerm CLK] connect $clock_net
  return [output_net $lockup Q]
}

proc add_flops {net flops} {
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
  }
  return $net
}

set chain_file [open $stage_dir/scan_chains.txt w]
for {set k 0} {$k < $chain_count} {incr k} {
  set tile_output [$tile_tail findITerm "scan_out\[$k\]"]
  set port_net [$tile_output getNet]
  if {$port_net eq "NULL" || [buffered_port $port_net] ne "scan_out\[$k\]"} {
    error "tile 7 scan_out\[$k\] does not reach the port scan_out\[$k\] through buffers alone"
  }
  $tile_output disconnect

  # The split never leaves a synchronizer's first stage ahead of a latch.
  set core_order [nearest_walk [lindex $core_bands $k] {*}[pin_centre $tile_output]]
  set split [expr {[llength $core_order] / 2}]
  while {[string match *first_stage* [[lindex $core_order [expr {$split - 1}]] getName]]} {
    incr split
  }
  set core_first [lrange $core_order 0 [expr {$split - 1}]]
  set core_last [lrange $core_order $split end]
  set register_order [nearest_walk [lindex $register_bands $k] {*}[inst_centre [lindex $core_first end]]]
  set length [walk_length {*}[pin_centre $tile_output] [concat $core_first $register_order $core_last]]

  set net [odb::dbNet_create $block "tile_scan_out_$k"]
  $tile_output connect $net
  set net [add_flops $net $core_first]
  set net [add_lockup "scan_lockup_${k}_register" $core_clock $net [lindex $core_first end]]
  set net [add_flops $net $register_order]
  set net [add_lockup "scan_lockup_${k}_core" $register_clock $net [lindex $register_order end]]
  set net [add_flops $net $core_last]

  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
  place_beside $buffer [lindex $core_last end]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net

  set flops [expr {[llength $core_order] + [llength $register_order]}]
  puts $chain_file "chain $k top_flops $flops top_inversions $flops lockup scan_lockup_${k}_register lockup scan_lockup_${k}_core tiles 8"
  puts [format "flow: chain %d has %d clk_core, %d clk_reg and %d clk_core flops after tile 7, with a lockup latch at each change, %.0f um" \
    $k [llength $core_first] [llength $register_order] [llength $core_last] $length]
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
