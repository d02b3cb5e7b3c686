source [file join [file dirname [info script]] .. flow common.tcl]

set level $::env(LEVEL)
set corner $::env(CORNER)
set sdc_file $::env(SDC)
set report_file $::env(REPORT)
set parasitics $stage_dir/6_final.spef

# LAYOUT
if {$level eq "ecmp_classifier"} {
  read_libraries $corner [list $::env(TILE_VIEWS)/bank_tile.lef] \
    [list $::env(TILE_VIEWS)/bank_tile_[corner_name $corner].lib]
} else {
  read_libraries $corner
}
read_db $stage_dir/6_final.odb
read_spef $parasitics

# CONSTRAINTS
# The same reading for the sign-off and the hand-off constraints, as sign-off does it.
set ::clock_tree_built 1
source $sdc_file
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
read_spef $parasitics

# SLACK
proc worst {ends} {
  if {[llength $ends] == 0} {
    return none
  }
  set slacks [lmap end $ends {sta::time_sta_ui [$end slack]}]
  return [format %.3f [tcl::mathfunc::min {*}$slacks]]
}

set lines {}
foreach {check side} {setup max hold min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    lappend lines "$check group [$end path_group_name] [worst [list $end]]"
  }
  foreach port [all_inputs -no_clocks] {
    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    lappend lines "$check from [get_full_name $port] [worst $ends]"
  }
  foreach port [all_outputs] {
    set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    lappend lines "$check to [get_full_name $port] [worst $ends]"
  }
}

file mkdir [file dirname $report_file]
set handle [open $report_file w]
puts $handle [join $lines "\n"]
close $handle
puts "handoff: [llength $lines] slack figures in $report_file"
