source [file join [file dirname [info script]] .. flow common.tcl]

set corner $::env(CORNER)
set report_file $::env(REPORT)
set lines {}

proc say {line} {
  global lines
  puts $line
  lappend lines $line
}

proc finish {verdict} {
  global lines report_file corner
  say "spare paths, $corner corner: $verdict"
  file mkdir [file dirname $report_file]
  set handle [open $report_file w]
  puts $handle [join $lines "\n"]
  close $handle
  exit [string match FAIL* $verdict]
}

# INPUTS
foreach {kind path} [list database $::env(DATABASE) parasitics $::env(SPEF) constraints $::env(SDC) \
    "used list" $::env(USED) "block abstract" $::env(BLOCK_LEF) "block timing view" $::env(BLOCK_LIB)] {
  if {![file readable $path]} {
    finish "FAIL $kind $path is missing"
  }
}
read_libraries $corner [list $::env(BLOCK_LEF)] [list $::env(BLOCK_LIB)]
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
say "Paths through the used spares of $::env(DATABASE), $corner corner"

set handle [open $::env(USED)]
set used [regexp -all -inline {\S+} [read $handle]]
close $handle
if {[llength $used] == 0} {
  finish "FAIL the used list $::env(USED) names no spare"
}

# WORST PATHS
# Setup at SS and hold at FF, through any pin of a used spare. A spare whose pins no
# timed path crosses fails, since its logic would then go unchecked.
set check [expr {$corner eq "FF" ? "min" : "max"}]
set untimed {}
set worst {}
foreach spare $used {
  set pins [get_pins -quiet $spare/*]
  if {[llength $pins] == 0} {
    finish "FAIL $spare is not in the database"
  }
  set path [lindex [find_timing_paths -through $pins -path_delay $check -group_path_count 1] 0]
  if {$path eq ""} {
    lappend untimed $spare
    continue
  }
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  say [format "%-28s %8.1f ps  %s -> %s" $spare $slack $start $end]
  if {$worst eq "" || $slack < [lindex $worst 0]} {
    set worst [list $slack $spare]
  }
}
if {[llength $untimed] > 0} {
  finish "FAIL no timed $check path through [join $untimed {, }]"
}

lassign $worst slack spare
say ""
sta::redirect_string_begin
report_checks -through [get_pins $spare/*] -path_delay $check -digits 1 -fields {cap slew}
say [sta::redirect_string_end]
finish [format "PASS worst %s slack %.1f ps through %s" [expr {$check eq "max" ? "setup" : "hold"}] $slack $spare]
