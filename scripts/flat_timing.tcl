source [file join [file dirname [info script]] .. flow common.tcl]

set design $::env(DESIGN)
set corner $::env(CORNER)
set mode $::env(MODE)
set sdc_file $::env(SDC)
set report_file $::env(REPORT)
set lines {}
set failures {}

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

# The report is written whatever happened, and its last line is the verdict.
proc finish {} {
  global lines failures report_file design mode corner
  if {[llength $failures] == 0} {
    say "flat timing of $design, $mode mode, $corner corner: PASS"
  } else {
    say "flat timing of $design, $mode mode, $corner corner: FAIL ([join $failures {; }])"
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

# Names as the timer prints them, without escapes.
proc plain {name} {
  return [string map {\\ {}} $name]
}

# The hierarchical instance that holds a pin, or the design's name at the top level.
proc level_of {pin_name} {
  global design
  set parts [split [plain $pin_name] /]
  if {[llength $parts] <= 2} {
    return $design
  }
  return [join [lrange $parts 0 end-2] /]
}

proc levels_on_path {path_end} {
  set levels {}
  foreach point [get_property $path_end points] {
    set level [level_of [get_full_name [get_property $point pin]]]
    if {[lindex $levels end] ne $level} {
      lappend levels $level
    }
  }
  return $levels
}

say "Flat timing of $design, $mode mode, $corner corner"

# LIBRARIES
# Liberty alone, one corner. Linked without LEF, the netlist keeps its tile instances,
# which read_spef -path needs, and no two corners' delays can mix.
foreach vt {RVT LVT SLVT} {
  foreach {group release} {SEQ 220123 AO 211120 OA 211120 INVBUF 220122 SIMPLE 211120} {
    set found [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
    if {[llength $found] != 1} {
      fail "read: expected one $corner library for $group $vt, found [llength $found]"
      finish
    }
    read_liberty [lindex $found 0]
  }
}
foreach macro {fakeram7_64x256 fakeram7_128x64 fakeram_256x128} {
  require_file library $platform_dir/lib/NLDM/$macro.lib
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# NETLISTS
foreach netlist $::env(NETLISTS) {
  require_file netlist $netlist
  say "netlist $netlist"
  read_verilog $netlist
}
if {[catch {link_design $design} message]} {
  fail "read: $design does not link: $message"
  finish
}

# Every leaf cell must have a timing model. Cells without pins (taps and end caps in a
# placed netlist) are left out.
set unresolved {}
set hierarchical {}
set leaf_count 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    lappend hierarchical $cell
    continue
  }
  incr leaf_count
  if {[get_property $cell liberty_cell] in {NULL {}} && [llength [get_pins -of_objects $cell]] > 0} {
    lappend unresolved "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
say "$leaf_count leaf cells, [llength $hierarchical] hierarchical instances"
if {[llength $unresolved] > 0} {
  fail "read: [llength $unresolved] cells have no Liberty cell or module, such as [lindex $unresolved 0]"
  finish
}

# CONSTRAINTS
require_file constraints $sdc_file
set ::clock_tree_built 1
if {[catch {read_constraints $sdc_file} message]} {
  fail "read: $message"
  finish
}
set_propagated_clock [all_clocks]
say "constraints $sdc_file, clocks propagated"

# Loads of the whole net, across the tile edges, as the net report counts them.
proc load_count {net} {
  sta::redirect_string_begin
  report_net $net
  set text [sta::redirect_string_end]
  if {![regexp -line {^\s*Number of loads: ([0-9]+)$} $text -> count]} {
    error "no load count in the report of net [get_full_name $net]"
  }
  return $count
}

# ANNOTATION REPORT
# Drivers without parasitics and drivers with parasitics on part of their net, each
# list keyed by the level that holds the driver. A driver whose net has no load has no
# wire to extract, and is only counted.
proc annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set result [dict create unloaded 0]
  set missing {}
  set partial {}
  set section ""
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^Found ([0-9]+) unannotated drivers\.$} $line -> count]} {
      set section missing
      dict set result missing_count $count
    } elseif {[regexp {^Found ([0-9]+) partially unannotated drivers\.$} $line -> count]} {
      set section partial
      dict set result partial_count $count
    } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> driver]} {
      set pin [get_pins -quiet $driver]
      if {$pin eq ""} {
        set pin [get_ports -quiet $driver]
      }
      if {$pin eq ""} {
        error "driver $driver in the annotation report is not in the design"
      }
      # A spare cell's output has no net, and so no load.
      set net [get_nets -quiet -of_objects $pin]
      if {$section eq "missing" && ($net eq "" || [load_count $net] == 0)} {
        dict incr result unloaded
        continue
      }
      dict lappend $section [level_of $driver] [list [plain $driver] [plain [get_full_name $net]]]
    } else {
      error "unexpected line in the annotation report: $line"
    }
  }
  if {![dict exists $result missing_count] || ![dict exists $result partial_count]} {
    error "the annotation report gave no driver counts"
  }
  return [dict merge $result [dict create missing $missing partial $partial]]
}

# PARASITICS
# The annotation report judges the joins of the file read last, so the tile copies are
# read first and checked one by one, and the top's file, which reaches every tile pin,
# comes last. After a tile's file, a net that leaves the tile by a port still waits for
# the top's part, but every other net of that tile must reach all its loads.
set instance_spefs {}
foreach pair $::env(INSTANCE_SPEFS) {
  if {![regexp {^([^=]+)=(.+)$} $pair -> instance spef]} {
    fail "read: INSTANCE_SPEFS entry $pair is not INSTANCE=FILE"
    finish
  }
  lappend instance_spefs $instance $spef
}
say ""
say "PARASITICS"
foreach {instance spef} $instance_spefs {
  require_file parasitics $spef
  set path [string map {[ \\[ ] \\]} $instance]
  set cell [get_cells -quiet $path]
  if {$cell eq ""} {
    fail "read: no instance $instance for $spef"
    finish
  }
  read_spef -path $path $spef
  set ports {}
  foreach pin [get_pins -of_objects $cell] {
    dict set ports [plain [get_full_name $pin]] 1
  }
  if {[catch {annotation} found]} {
    fail "parasitics: $found"
    finish
  }
  set inside {}
  if {[dict exists $found partial $instance]} {
    foreach entry [dict get $found partial $instance] {
      if {![dict exists $ports [lindex $entry 1]]} {
        lappend inside [lindex $entry 0]
      }
    }
  }
  say "$spef at $instance"
  if {[llength $inside] > 0} {
    fail "parasitics: [llength $inside] nets inside $instance do not reach all their loads, such as the net of [lindex $inside 0]"
  }
}
if {$::env(SPEF) ne ""} {
  require_file parasitics $::env(SPEF)
  read_spef $::env(SPEF)
  say "$::env(SPEF) at the top level"
} else {
  say "no parasitics read for the nets of $design itself"
}

if {[catch {annotation} found]} {
  fail "parasitics: $found"
  finish
}
say "[dict get $found missing_count] drivers without parasitics, [dict get $found unloaded] of them with no load"
say "[dict get $found partial_count] drivers with parasitics on part of their net"
foreach {kind label} {missing "without parasitics" partial "with parasitics on part of their net"} {
  dict for {level entries} [dict get $found $kind] {
    fail "parasitics: [llength $entries] drivers $label in $level, such as [lindex $entries 0 0]"
  }
}

# PORT REFERENCE
# The port delays count from the mean clock arrival at the top's own registers. The
# sign-off constraints compute it with their procedures, which flat take in the tiles'
# registers too, and the hand-off constraints hold it as numbers. Both means are given.
proc midway_arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

say ""
say "PORT REFERENCE"
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set own {}
  set every {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    set arrival [midway_arrival $pin]
    lappend every $arrival
    if {[level_of [get_full_name $pin]] eq $design} {
      lappend own $arrival
    }
  }
  if {[llength $own] == 0} {
    say "$name: no register at the top level"
    continue
  }
  say [format "%s: mean arrival %.1f ps at %d registers of %s, %.1f ps at all %d registers" $name \
    [expr {[tcl::mathop::+ {*}$own] / [llength $own]}] [llength $own] $design \
    [expr {[tcl::mathop::+ {*}$every] / [llength $every]}] [llength $every]]
  if {[llength [info procs at_mean_arrival]] == 0} {
    say "$name: port delays are numbers of the constraints file, taken at the registers of $design"
    continue
  }
  set reference [at_mean_arrival $name]
  set at [lsearch $reference -reference_pin]
  if {$at >= 0} {
    set pin [lindex $reference [expr {$at + 1}]]
    say [format "%s: port delays count from %s at %.1f ps, %+.1f ps from the mean of the registers of %s" \
      $name [get_full_name $pin] [midway_arrival $pin] \
      [expr {[midway_arrival $pin] - [tcl::mathop::+ {*}$own] / [llength $own]}] $design]
  }
}

# SLACK
say ""
say "SLACK"
set summary {}
foreach {check delay} {setup max hold min} {
  set worst [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  if {![string is double -strict $worst] || abs($worst) > 1e6} {
    fail "$check: no $check path was timed"
    continue
  }
  set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set failing {}
  foreach path_end $ends {
    if {[get_property $path_end slack] < 0} {
      dict set failing [get_full_name [get_property $path_end endpoint]] 1
    }
  }
  say [format "%s: worst slack %.1f ps, total negative slack %.1f ps, %d failing endpoints" \
    $check $worst $total [dict size $failing]]
  dict set summary $check [list $worst $total [dict size $failing]]
}

# WORST PATHS
# The five worst endpoints of each check, with the levels that each path passes, and
# the five worst paths through a pin of a hierarchical instance, which cross a tile's
# edge.
proc report_worst {title paths} {
  set ranked [lsort -real -index 0 [lmap path_end $paths {list [get_property $path_end slack] $path_end}]]
  say ""
  say $title
  say [format "%9s  %-60s %-60s %s" "slack ps" startpoint endpoint levels]
  foreach entry [lrange $ranked 0 4] {
    lassign $entry slack path_end
    say [format "%9.1f  %-60s %-60s %s" $slack [plain [get_full_name [get_property $path_end startpoint]]] \
      [plain [get_full_name [get_property $path_end endpoint]]] [join [levels_on_path $path_end] " > "]]
  }
  return [lindex $ranked 0 1]
}

set edge_pins {}
foreach cell $hierarchical {
  lappend edge_pins {*}[get_pins -of_objects $cell]
}
foreach {check delay} {setup max hold min} {
  set worst [report_worst "WORST [string toupper $check] PATHS" \
    [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]]
  if {$worst ne ""} {
    sta::redirect_string_begin
    report_checks -path_delay $delay -from [get_property $worst startpoint] -to [get_property $worst endpoint] \
      -fields {slew cap fanout} -digits 1
    say [sta::redirect_string_end]
  }
  if {[llength $edge_pins] > 0} {
    report_worst "WORST [string toupper $check] PATHS ACROSS A TILE EDGE" \
      [find_timing_paths -path_delay $delay -through $edge_pins -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  }
}

# SUMMARY
foreach check {setup hold} {
  if {![dict exists $summary $check]} {
    continue
  }
  lassign [dict get $summary $check] worst total failing
  if {$worst < 0} {
    fail "$check: worst slack [format %.1f $worst] ps, $failing failing endpoints"
  }
}
if {[dict exists $summary setup] && [dict exists $summary hold]} {
  lassign [dict get $summary setup] setup_worst setup_total setup_failing
  lassign [dict get $summary hold] hold_worst hold_total hold_failing
  say [format "summary: %s %s %.1f %.1f %.1f %.1f %d %d" $mode $corner $setup_worst $setup_total \
    $hold_worst $hold_total $setup_failing $hold_failing]
}
finish
