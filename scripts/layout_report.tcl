source [file join [file dirname [info script]] .. flow common.tcl]

set level $::env(LEVEL)
set corner $::env(CORNER)
set database $::env(DATABASE)
set spef_file $::env(SPEF)
set sdc_file $::env(SDC)
set report_file $::env(REPORT)
set lines {}
set failures {}

# A clock net with more sinks than this is taken as a clock without a tree. The tree
# builder puts a few dozen sinks at most on each leaf net.
set leaf_sinks_max 64
set port_spread_goal 30.0

proc say {line} {
  global lines
  puts $line
  lappend lines $line
}

proc fail {reason} {
  global failures
  say "FAIL $reason"
  lappend failures $reason
}

proc finish {} {
  global lines failures report_file level corner
  if {[llength $failures] == 0} {
    say "layout report of $level, $corner corner: PASS"
  } else {
    say "layout report of $level, $corner corner: FAIL ([join $failures {; }])"
  }
  file mkdir [file dirname $report_file]
  set handle [open $report_file w]
  puts $handle [join $lines "\n"]
  close $handle
  exit [expr {[llength $failures] > 0}]
}

proc require_file {kind path} {
  if {$path eq "" || ![file readable $path]} {
    fail "read: $kind $path is missing"
    finish
  }
}

# Output of a report command, or a failure if it printed nothing.
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "$command: $message"
  }
  set kept {}
  foreach line [split $text "\n"] {
    if {![string match {\[INFO *} $line]} {
      lappend kept $line
    }
  }
  set text [join $kept "\n"]
  if {[string trim $text] eq ""} {
    error "$command printed nothing"
  }
  return $text
}

proc statistics {values} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [list $count [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

proc largest_deviation {values mean} {
  set largest 0.0
  foreach value $values {
    set largest [expr {max($largest, abs($value - $mean))}]
  }
  return $largest
}

# Area covered by a set of boxes {x0 y0 x1 y1}, counting overlaps once.
proc union_area {boxes} {
  set xs {}
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
  }
  set xs [lsort -real -unique $xs]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs [expr {$i + 1}]]
    set spans {}
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 <= $x0 && $bx1 >= $x1} {
        lappend spans [list $by0 $by1]
      }
    }
    set covered 0.0
    set top -1e30
    foreach span [lsort -real -index 0 $spans] {
      lassign $span y0 y1
      set y0 [expr {max($y0, $top)}]
      if {$y1 > $y0} {
        set covered [expr {$covered + $y1 - $y0}]
        set top $y1
      }
    }
    set area [expr {$area + ($x1 - $x0) * $covered}]
  }
  return $area
}

# Rising-edge arrival at a clock pin, midway between the early and the late arrival,
# which is where the port budgets count from.
proc arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

say "Layout report of $level, $corner corner"

# INPUTS
require_file database $database
require_file parasitics $spef_file
require_file constraints $sdc_file
set block_lefs {}
set block_libs {}
if {[info exists ::env(BLOCK_LEF)] && $::env(BLOCK_LEF) ne ""} {
  require_file "block abstract" $::env(BLOCK_LEF)
  require_file "block timing view" $::env(BLOCK_LIB)
  set block_lefs [list $::env(BLOCK_LEF)]
  set block_libs [list $::env(BLOCK_LIB)]
}
read_libraries $corner $block_lefs $block_libs
if {[catch {read_db $database} message]} {
  fail "read: $database: $message"
  finish
}
set block [ord::get_db_block]
say "database $database"

set ::clock_tree_built 1
if {[catch {read_constraints $sdc_file} message]} {
  fail "read: $message"
  finish
}
set_propagated_clock [all_clocks]
say "constraints $sdc_file, clocks propagated"

if {[catch {read_spef $spef_file} message]} {
  fail "read: $spef_file: $message"
  finish
}
say "parasitics $spef_file"

# ANNOTATION
# A driver whose net has no load has no wire to extract. Every other one must have
# parasitics on its whole net.
if {[catch {captured {report_parasitic_annotation -report_unannotated}} annotation]} {
  fail "parasitics: $annotation"
  finish
}
set counts {}
set unannotated {}
set unloaded 0
set section ""
foreach line [split $annotation "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Found ([0-9]+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    set section $kind
    dict set counts $kind $count
  } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> driver]} {
    set pin [get_pins -quiet $driver]
    if {$pin eq ""} {
      set pin [get_ports -quiet $driver]
    }
    if {$pin eq ""} {
      fail "parasitics: driver $driver in the annotation report is not in the design"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads {}
    if {$net ne ""} {
      set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$section eq "unannotated" && [llength $loads] == 0} {
      incr unloaded
    } else {
      lappend unannotated "$driver ($section)"
    }
  } else {
    fail "parasitics: unexpected line in the annotation report: $line"
  }
}
if {[dict size $counts] != 2} {
  fail "parasitics: the annotation report gave no driver counts"
  finish
}
say "[dict get $counts unannotated] drivers without parasitics, $unloaded of them with no load, and\
  [dict get $counts {partially unannotated}] with parasitics on part of their net"
if {[llength $unannotated] > 0} {
  fail "parasitics: [llength $unannotated] driven nets lack parasitics, such as [lindex $unannotated 0]"
}

# UNLOADED CELLS
# A cell whose every output is open or on a net without a load or port serves no
# function. Physical cells have no signal output and are passed over, and spare cells
# are counted apart, since they wait for a fix.
set unloaded_cells {}
set spare_cells 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spare_cells
    continue
  }
  set outputs 0
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      incr loaded
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        incr loaded
        break
      }
    }
  }
  if {$outputs > 0 && $loaded == 0} {
    lappend unloaded_cells "[$inst getName] ([[$inst getMaster] getName])"
  }
}
say ""
say "[llength $unloaded_cells] cells drive no load, beside $spare_cells spare and tie cells"
foreach cell [lrange $unloaded_cells 0 4] {
  say "  $cell"
}
if {[llength $unloaded_cells] > 0} {
  fail "cells: [llength $unloaded_cells] cells drive no load, such as [lindex $unloaded_cells 0]"
}

# AREA
# Taps and end caps count as standard cells, fill and decaps do not.
if {$::env(WITH_AREA)} {
  set core [$block getCoreArea]
  set core_x0 [microns [$core xMin]]
  set core_y0 [microns [$core yMin]]
  set core_x1 [microns [$core xMax]]
  set core_y1 [microns [$core yMax]]
  set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  set macro_count 0
  set macro_area 0.0
  set keep_out_boxes {}
  set halo_missing 0
  set kinds [dict create cell {0 0.0} tap {0 0.0} fill {0 0.0}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      incr macro_count
      set macro_area [expr {$macro_area + $area}]
      set box [$inst getBBox]
      set halo [$inst getHalo]
      if {$halo eq "NULL"} {
        incr halo_missing
        set margins {0 0 0 0}
      } else {
        set margins [list [microns [$halo xMin]] [microns [$halo yMin]] [microns [$halo xMax]] [microns [$halo yMax]]]
      }
      lassign $margins west south east north
      lappend keep_out_boxes [list \
        [expr {max($core_x0, [microns [$box xMin]] - $west)}] [expr {max($core_y0, [microns [$box yMin]] - $south)}] \
        [expr {min($core_x1, [microns [$box xMax]] + $east)}] [expr {min($core_y1, [microns [$box yMax]] + $north)}]]
      continue
    }
    if {[$master isFiller] || [string match DECAP* [$master getName]]} {
      set kind fill
    } elseif {[$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} {
      set kind tap
    } else {
      set kind cell
    }
    lassign [dict get $kinds $kind] count total
    dict set kinds $kind [list [incr count] [expr {$total + $area}]]
  }
  lassign [dict get $kinds cell] cell_count cell_area
  lassign [dict get $kinds tap] tap_count tap_area
  lassign [dict get $kinds fill] fill_count fill_area
  set standard_area [expr {$cell_area + $tap_area}]
  set keep_out_area [union_area $keep_out_boxes]
  set free_area [expr {$core_area - $keep_out_area}]

  say ""
  say "AREA"
  say [format "core %.3f x %.3f um, %.1f um2" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_area]
  say [format "%d macros, %.1f um2, %.1f um2 with their halos" $macro_count $macro_area $keep_out_area]
  if {$halo_missing > 0} {
    say "$halo_missing macros have no halo and count at their own size"
  }
  say [format "%d standard cells without taps and fill, %.1f um2" $cell_count $cell_area]
  say [format "%d taps and end caps, %.1f um2" $tap_count $tap_area]
  say [format "%d fill and decap cells, %.1f um2" $fill_count $fill_area]
  say ""
  say [format "%-56s %7s" "utilization" "percent"]
  say [format "%-56s %7.1f" "standard cells over the core less macros and halos" [expr {100.0 * $standard_area / $free_area}]]
  say [format "%-56s %7.1f" "standard cells over the whole core" [expr {100.0 * $standard_area / $core_area}]]
  say [format "%-56s %7.1f" "standard cells and macros over the whole core" \
    [expr {100.0 * ($standard_area + $macro_area) / $core_area}]]
}

# CLOCKS
say ""
say "CLOCKS AT $corner"
say "Arrivals are those of the rising edge at the clock pin, midway between early and late."
say "The skew of a register pair is the capture arrival less the launch arrival, over every pair"
say "that a timed path joins (each data pin with a check traced back to its startpoints); the"
say "largest in size is given."
set block_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set block_names [plain_name [$inst getName]] 1
  }
}
set macro_cells {}
foreach cell [get_cells *] {
  if {[dict exists $block_names [plain_name [get_full_name $cell]]]} {
    dict set macro_cells [get_full_name $cell] $cell
  }
}
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_sources [get_full_name $source] 1
  }
}

foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] == 0} {
    say "$name is virtual and has no tree"
    continue
  }

  # Tree walk from the clock's source through buffers, inverters and clock gates.
  set nets [get_nets -quiet -of_objects $sources]
  set seen {}
  set buffers 0
  set gates 0
  set largest_leaf 0
  set registers {}
  set macros {}
  set other_sinks 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    set sinks 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        incr buffers
        lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {[get_property $cell is_clock_gate] && [get_property $pin is_clock]} {
        incr gates
        incr sinks
        lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {[dict exists $macro_cells [get_full_name $cell]]} {
        incr sinks
        lappend macros $pin
      } elseif {[get_property $cell is_sequential] && [get_property $pin is_clock]} {
        incr sinks
        lappend registers $pin
      } else {
        incr sinks
        incr other_sinks
      }
    }
    set largest_leaf [expr {max($largest_leaf, $sinks)}]
  }
  say ""
  say "$name: $buffers buffers and inverters, $gates clock gates, [llength $registers] register and\
    [llength $macros] macro clock pins, largest net $largest_leaf sinks"
  if {$other_sinks > 0} {
    say "$name: $other_sinks pins that are no clock pin take the clock"
  }
  if {[llength $registers] == 0} {
    fail "clocks: $name reaches no register"
    continue
  }
  if {$buffers == 0 || $largest_leaf > $leaf_sinks_max} {
    fail "clocks: $name has no clock tree ($buffers buffers, largest net $largest_leaf sinks)"
  }

  # Insertion delay.
  set arrivals {}
  set clock_pin_of {}
  foreach pin $registers {
    dict set arrivals [get_full_name $pin] [arrival $pin]
  }
  foreach pin [concat $registers $macros] {
    dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
  }
  say [format "%-28s %6s %8s %8s %8s" "$name insertion delay" pins "min ps" "mean ps" "max ps"]
  lassign [statistics [dict values $arrivals]] count low mean high
  set register_mean $mean
  say [format "%-28s %6d %8.1f %8.1f %8.1f" "registers" $count $low $mean $high]
  set by_master {}
  foreach pin $macros {
    dict lappend by_master [get_property [get_cells -of_objects $pin] ref_name] [arrival $pin]
  }
  dict for {master values} $by_master {
    lassign [statistics $values] count low mean high
    say [format "%-28s %6d %8.1f %8.1f %8.1f" $master $count $low $mean $high]
  }

  # Skew over the pairs of sequential cells that a path joins. Each data pin with a
  # check is traced back to its startpoints, and the skew of a pair is the capture
  # arrival less the launch arrival. A hardened block's clock pin is no register, since
  # its registers lie behind its own tree, so only memories pair with registers here.
  set all_arrivals $arrivals
  foreach pin $macros {
    if {[get_property [get_cells -of_objects $pin] is_memory]} {
      dict set all_arrivals [get_full_name $pin] [arrival $pin]
    }
  }
  set worst [dict create registers {0 {}} macros {0 {}}]
  set pair_count [dict create registers 0 macros 0]
  foreach data_pin [all_registers -clock $clock -data_pins] {
    set capture_cell [get_full_name [get_cells -of_objects $data_pin]]
    if {![dict exists $clock_pin_of $capture_cell]} {
      continue
    }
    set capture [dict get $clock_pin_of $capture_cell]
    if {![dict exists $all_arrivals $capture]} {
      continue
    }
    foreach start [get_fanin -to $data_pin -startpoints_only -flat] {
      set launch [get_full_name $start]
      if {![dict exists $all_arrivals $launch]} {
        continue
      }
      set group [expr {[dict exists $arrivals $launch] && [dict exists $arrivals $capture] ? "registers" : "macros"}]
      dict incr pair_count $group
      set skew [expr {[dict get $all_arrivals $capture] - [dict get $all_arrivals $launch]}]
      if {abs($skew) > abs([lindex [dict get $worst $group] 0])} {
        dict set worst $group [list $skew "$launch to $capture"]
      }
    }
  }
  foreach {group label} {registers "register pairs" macros "pairs with a memory"} {
    if {[dict get $pair_count $group] == 0} {
      continue
    }
    lassign [dict get $worst $group] skew pair
    say [format "%s skew over %d %s: %+.1f ps, %s" $name [dict get $pair_count $group] $label $skew $pair]
  }

  # Registers on port paths, held to the mean of their own arrivals and to the mean of
  # all registers, from which the port budgets count.
  set port_groups [dict create "the ports of $level" {}]
  foreach port [get_ports -filter "direction == input"] {
    if {[dict exists $clock_sources [get_full_name $port]]} {
      continue
    }
    foreach end [get_fanout -from $port -endpoints_only -flat] {
      dict lappend port_groups "the ports of $level" [get_full_name [get_cells -of_objects $end]]
    }
  }
  foreach port [get_ports -filter "direction == output"] {
    foreach start [get_fanin -to $port -startpoints_only -flat] {
      dict lappend port_groups "the ports of $level" [get_full_name [get_cells -of_objects $start]]
    }
  }
  dict for {cell_name cell} $macro_cells {
    if {[get_property $cell is_memory]} {
      continue
    }
    set group "the pins of [get_property $cell ref_name] copies"
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      foreach end [get_fanout -from $pin -endpoints_only -flat] {
        dict lappend port_groups $group [get_full_name [get_cells -of_objects $end]]
      }
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        continue
      }
      foreach start [get_fanin -to $pin -startpoints_only -flat] {
        dict lappend port_groups $group [get_full_name [get_cells -of_objects $start]]
      }
    }
  }
  dict for {group cells} $port_groups {
    set values {}
    foreach cell_name [lsort -unique $cells] {
      if {[dict exists $clock_pin_of $cell_name] && [dict exists $arrivals [dict get $clock_pin_of $cell_name]]} {
        lappend values [dict get $arrivals [dict get $clock_pin_of $cell_name]]
      }
    }
    if {[llength $values] == 0} {
      continue
    }
    lassign [statistics $values] count low mean high
    set own [largest_deviation $values $mean]
    set overall [largest_deviation $values $register_mean]
    say [format "%s registers on paths to and from %s: %d, mean %.1f ps, at most %.1f ps from their mean\
      and %.1f ps from the mean of all registers (goal %.0f ps)" $name $group $count $mean $own $overall $port_spread_goal]
    if {[string match "the ports of *" $group] && $overall > $port_spread_goal} {
      fail [format "clocks: %s registers on paths to and from %s lie %.1f ps from the mean of all registers, more than %.0f ps"\
        $name $group $overall $port_spread_goal]
    }
  }
}

# TIMER REPORTS
foreach command {
  {report_clock_latency -digits 1}
  {report_clock_skew -digits 1}
  {report_clock_skew -hold -digits 1}
} {
  if {[catch {captured $command} text]} {
    fail "clocks: $text"
    continue
  }
  if {![regexp {latency} $text]} {
    fail "clocks: $command gave no latency"
    continue
  }
  say ""
  say "$command"
  say [string trimright $text]
}
if {$block_libs ne ""} {
  if {[catch {captured {report_clock_latency -include_internal_latency -digits 1}} text]} {
    fail "clocks: $text"
  } else {
    say ""
    say "report_clock_latency -include_internal_latency -digits 1"
    say [string trimright $text]
  }
}
finish
