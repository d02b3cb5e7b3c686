source [file join [file dirname [info script]] .. flow common.tcl]

set level $::env(LEVEL)
set database $::env(DATABASE)
set sdc_file $::env(SDC)
set count_logs $::env(COUNT_LOGS)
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

proc finish {} {
  global lines failures report_file level
  if {[llength $failures] == 0} {
    say "hold classes of $level: PASS"
  } else {
    say "hold classes of $level: FAIL ([join $failures {; }])"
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

# INPUTS
# The timer runs at the fast corner with the functional constraints and scan_en freed,
# as hold repair saw them.
require_file database $database
require_file constraints $sdc_file
if {[llength $count_logs] == 0} {
  fail "read: no stage log gives the hold cell count"
  finish
}
foreach count_log $count_logs {
  require_file "stage log" $count_log
}
set block_lefs {}
set block_libs {}
if {[info exists ::env(BLOCK_LEF)] && $::env(BLOCK_LEF) ne ""} {
  require_file "block abstract" $::env(BLOCK_LEF)
  require_file "block timing view" $::env(BLOCK_LIB)
  set block_lefs [list $::env(BLOCK_LEF)]
  set block_libs [list $::env(BLOCK_LIB)]
}
read_libraries FF $block_lefs $block_libs
if {[file extension $database] eq ".def"} {
  set failed [catch {read_def $database} message]
} else {
  set failed [catch {read_db $database} message]
}
if {$failed} {
  fail "read: $database: $message"
  finish
}
set block [ord::get_db_block]
say "Hold buffers of $level in $database, fast corner, functional constraints with scan_en free"

set ::clock_tree_built 1
if {[catch {read_constraints $sdc_file} message]} {
  fail "read: $message"
  finish
}
set_propagated_clock [all_clocks]
free_scan_enable
set_parasitics_model
estimate_parasitics -placement

# EXPECTED COUNT
# Each stage that repairs hold logs the cells that its hold repair inserted, found
# without their names.
set expected 0
foreach count_log $count_logs {
  set handle [open $count_log]
  set counts [regexp -all -inline -line {^flow: ([0-9]+) hold cells inserted by hold repair$} [read $handle]]
  close $handle
  if {[llength $counts] != 2} {
    fail "count: $count_log gives [expr {[llength $counts] / 2}] hold repair counts, not one"
    finish
  }
  incr expected [lindex $counts 1]
}

# HOLD BUFFERS
# Hold repair names its buffers hold<n>. A chain is every hold buffer reached from one
# whose input is driven by anything else.
proc is_hold_buffer {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

set buffers {}
foreach inst [$block getInsts] {
  if {[is_hold_buffer $inst]} {
    lappend buffers $inst
  }
}
if {[llength $buffers] == 0 && $expected > 0} {
  fail "count: no hold buffers found, the stage logs count $expected"
  finish
}
if {[llength $buffers] < $expected} {
  fail "count: [llength $buffers] hold buffers found, the stage logs count $expected"
} elseif {[llength $buffers] > $expected} {
  say "[expr {[llength $buffers] - $expected}] hold buffers beyond the count of hold repair (setup repair inserts some too)"
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The buffers of the chain that starts at head, and the pins and ports at its far end.
# A buffer with an open input or output leaves the chain unclassed.
proc walk_chain {head} {
  set members {}
  set ends {}
  set fault ""
  set queue [list $head]
  while {[llength $queue] > 0} {
    set queue [lassign $queue inst]
    lappend members $inst
    set output [output_iterm $inst]
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    if {$net eq "NULL"} {
      set fault "[$inst getName] has no output net"
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      if {[is_hold_buffer [$iterm getInst]]} {
        lappend queue [$iterm getInst]
      } else {
        lappend ends [list pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    foreach bterm [$net getBTerms] {
      incr loads
      lappend ends [list port [$bterm getName]]
    }
    if {$loads == 0} {
      set fault "[$inst getName] drives nothing"
    }
  }
  return [list $members $ends $fault]
}

set chains {}
set unclassed {}
foreach inst $buffers {
  set input [input_iterm $inst]
  set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  if {$net eq "NULL"} {
    lappend unclassed "[$inst getName] has no input net"
    continue
  }
  set driver [net_driver $net]
  if {$driver ne "NULL" && [is_hold_buffer [$driver getInst]]} {
    continue
  }
  if {$driver eq "NULL" && [llength [$net getBTerms]] == 0} {
    lappend unclassed "[$inst getName] has no driver"
    continue
  }
  lappend chains [walk_chain $inst]
}

# PATH CLASSES
# A chain is classed by the worst hold path through its far end: the pin that it
# drives and the side that launched the path.
proc ref_name {pin} {
  return [get_property [$pin instance] ref_name]
}

proc is_port {pin} {
  return [$pin is_top_level_port]
}

proc is_tile_pin {pin} {
  return [expr {![is_port $pin] && [ref_name $pin] eq "bank_tile"}]
}

proc is_sram_pin {pin} {
  return [expr {![is_port $pin] && [string match fakeram* [ref_name $pin]]}]
}

proc is_synchronizer {pin} {
  return [expr {![is_port $pin] && [string match {*_sync.*} [plain_name [get_full_name [$pin instance]]]]}]
}

proc is_lockup {pin} {
  return [expr {![is_port $pin] && [string match scan_lockup_* [get_full_name [$pin instance]]]}]
}

proc is_register {pin} {
  return [expr {![is_port $pin] && [regexp {^(SDF|DFF|DHL|DLL)} [ref_name $pin]]}]
}

proc clock_name {clock} {
  return [expr {$clock eq "NULL" || $clock eq "" ? "" : [get_name $clock]}]
}

proc path_class {start end start_clock end_clock} {
  global level
  if {"clk_reg" in [list $start_clock $end_clock] || [is_synchronizer $start] || [is_synchronizer $end]} {
    return "register port"
  }
  if {[is_tile_pin $start] || [is_tile_pin $end]} {
    return "tile edge"
  }
  if {[is_port $start] || [is_port $end]} {
    return [expr {$level eq "bank_tile" ? "tile edge" : "top port"}]
  }
  if {[is_sram_pin $end]} {
    return "SRAM input"
  }
  if {[is_sram_pin $start]} {
    return "SRAM output"
  }
  if {[is_register $start] && ([$end port_name] eq "SI" || [is_lockup $end])} {
    return "scan shift hop"
  }
  if {[is_register $start] && [$end port_name] eq "D"} {
    return "register to register"
  }
  return "other: [ref_name $start]/[$start port_name] to [ref_name $end]/[$end port_name]"
}

# Short name of the pin that a chain drives, such as SDFHx1/SI.
proc end_kind {pin} {
  if {[is_port $pin]} {
    return port
  }
  return "[regsub {_ASAP7_75t_[RLS]+$} [ref_name $pin] {}]/[$pin port_name]"
}

set classes {}
set kinds {}
foreach chain $chains {
  lassign $chain members ends fault
  set names [lmap inst $members {$inst getName}]
  if {$fault ne ""} {
    lappend unclassed $fault
    continue
  }
  set chain_classes {}
  set chain_kinds {}
  foreach end $ends {
    lassign $end type name
    set object [expr {$type eq "port" ? [get_ports $name] : [get_pins $name]}]
    set path [lindex [find_timing_paths -through $object -path_delay min -group_path_count 1] 0]
    if {$path eq ""} {
      lappend unclassed "[lindex $names 0] has no timed hold path through $name"
      continue
    }
    set start [get_property $path startpoint]
    set stop [get_property $path endpoint]
    lappend chain_classes [path_class $start $stop [clock_name [get_property $path startpoint_clock]] \
      [clock_name [get_property $path endpoint_clock]]]
    lappend chain_kinds [end_kind $stop]
  }
  if {[llength $chain_classes] != [llength $ends]} {
    continue
  }
  set chain_classes [lsort -unique $chain_classes]
  set class [expr {[llength $chain_classes] == 1 ? [lindex $chain_classes 0] : "several: [join $chain_classes { and }]"}]
  dict update classes $class entry {
    if {![info exists entry]} {
      set entry {0 0}
    }
    lassign $entry chain_count buffer_count
    set entry [list [incr chain_count] [incr buffer_count [llength $members]]]
  }
  foreach kind [lsort -unique $chain_kinds] {
    dict incr kinds "$class|$kind" [llength $members]
  }
}

# REPORT
set classed 0
say [format "%-44s %8s %8s" class chains buffers]
foreach class [lsort [dict keys $classes]] {
  lassign [dict get $classes $class] chain_count buffer_count
  say [format "%-44s %8d %8d" $class $chain_count $buffer_count]
  incr classed $buffer_count
}
say [format "%-44s %8d %8d" total [tcl::mathop::+ {*}[lmap entry [dict values $classes] {lindex $entry 0}]] $classed]
say ""
say "Buffers by the endpoint behind each chain (a chain with several ends counts under each)"
foreach key [lsort [dict keys $kinds]] {
  lassign [split $key |] class kind
  say [format "%-44s %-24s %8d" $class $kind [dict get $kinds $key]]
}

foreach reason [lrange $unclassed 0 9] {
  say "unclassed: $reason"
}
if {$classed != [llength $buffers]} {
  fail "classes: [expr {[llength $buffers] - $classed}] of [llength $buffers] hold buffers are not classed"
}
finish
