# PATH CLASSES
# Sorts the setup endpoints of one level, at one corner, by the class of logic that
# their worst path runs through, and reports for each class the number of endpoints
# under a slack bound, the worst slack and that path's start and end. Used to judge a
# layout against a shorter clock (the 1.2 GHz grade's constraints on the 1.1 GHz
# layouts, and each step of the grade's closure).
#
# LEVEL, DATABASE, SPEF, SDC, CORNER, REPORT as in the layout report; BLOCK_LEF and
# BLOCK_LIB give the tile's view to the top; SLACK_BOUND (ps, default 0) and PATHS
# (endpoints read, default 20000). NETLISTS and INSTANCE_SPEFS, when set, read a flat
# design instead of a database, as the flat timing runs do.
source [file join [file dirname [info script]] .. flow common.tcl]

set level $::env(LEVEL)
set corner $::env(CORNER)
set sdc_file $::env(SDC)
set report_file $::env(REPORT)
set bound [expr {[info exists ::env(SLACK_BOUND)] ? $::env(SLACK_BOUND) : 0.0}]
set path_limit [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 20000}]
set lines {}

proc say {line} {
  global lines
  puts $line
  lappend lines $line
}

proc finish {verdict} {
  global lines report_file level corner
  say "path classes of $level, $corner corner: $verdict"
  file mkdir [file dirname $report_file]
  set handle [open $report_file w]
  puts $handle [join $lines "\n"]
  close $handle
  exit [expr {$verdict ne "PASS"}]
}

# CLASSES
# First match wins, tried on the start and end pins (instance names, flat). A class
# names the logic, not a module alone, where one module holds several kinds of path.
set classes(bank_tile) {
  sram_read        {^u_(bucket|bitmap|counter)[^/]*/}        {.}
  sram_to_compare  {u_search[0-9]*\.(word|.*held_word)}      {compare}
  bitmap_to_bucket {filter|bitmap}                           {^u_bucket[^/]*/}
  sram_in          {.}                                       {^u_(bucket|bitmap|counter)[^/]*/}
  port_in          {^[a-z0-9_]+\[[0-9]+\]$|^[a-z0-9_]+$}      {.}
  port_out         {.}                                       {^[a-z0-9_]+\[[0-9]+\]$|^[a-z0-9_]+$}
  hash             {hash}                                    {.}
  slot_compare     {.}                                       {compare}
  command          {u_command|u_queue}                       {.}
  search           {u_search}                                {.}
  response         {u_response}                              {.}
  other            {.}                                       {.}
}
set classes(ecmp_classifier) {
  move_engine      {u_move_engine}                           {.}
  move_engine_in   {.}                                       {u_move_engine}
  key_fanout       {^key|u_key_input}                        {.}
  result_merge     {u_result_merge|u_merge}                  {.}
  to_result_port   {.}                                       {^res}
  stash            {u_stash}                                 {.}
  reg_file         {u_reg_file|u_reg_port}                   {.}
  tile_to_tile     {gen_tile\[[0-9]+\]}                      {gen_tile\[[0-9]+\]}
  from_tile        {gen_tile\[[0-9]+\]}                      {.}
  to_tile          {.}                                       {gen_tile\[[0-9]+\]}
  other            {.}                                       {.}
}

proc classify {start end} {
  global classes level
  # Flat, a path inside one tile copy takes the tile's class.
  set tile_pattern {^(gen_tile\[[0-9]+\]\.u_tile)/(.*)$}
  if {[regexp $tile_pattern $start -> start_tile start_rest] && [regexp $tile_pattern $end -> end_tile end_rest]
      && $start_tile eq $end_tile} {
    foreach {name start_pattern end_pattern} $classes(bank_tile) {
      if {[regexp -- $start_pattern $start_rest] && [regexp -- $end_pattern $end_rest]} {
        return "tile:$name"
      }
    }
  }
  foreach {name start_pattern end_pattern} $classes($level) {
    if {[regexp -- $start_pattern $start] && [regexp -- $end_pattern $end]} {
      return $name
    }
  }
  return other
}


# DESIGN
if {[info exists ::env(NETLISTS)] && $::env(NETLISTS) ne ""} {
  # Liberty alone, so that the tile copies stay instances for read_spef -path.
  foreach vt {RVT LVT SLVT} {
    foreach group {SEQ AO OA INVBUF SIMPLE} {
      foreach library [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] {
        read_liberty $library
      }
    }
  }
  foreach macro {fakeram7_64x256 fakeram7_128x64 fakeram_256x128} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
  foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
  }
  link_design $level
} else {
  set block_lefs [expr {[info exists ::env(BLOCK_LEF)] && $::env(BLOCK_LEF) ne "" ? [list $::env(BLOCK_LEF)] : {}}]
  set block_libs [expr {[info exists ::env(BLOCK_LIB)] && $::env(BLOCK_LIB) ne "" ? [list $::env(BLOCK_LIB)] : {}}]
  read_libraries $corner $block_lefs $block_libs
  read_db $::env(DATABASE)
}
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}
if {[info exists ::env(INSTANCE_SPEFS)]} {
  foreach pair $::env(INSTANCE_SPEFS) {
    lassign [split $pair =] instance file
    read_spef -path [string map {[ \\[ ] \\]} $instance] $file
  }
}

set period [get_property [get_clocks clk_core] period]
say "path classes of $level at $corner, clk_core period [format %.0f $period] ps, constraints $sdc_file"
say "endpoints read: up to $path_limit worst, one path each; counted where slack < $bound ps"
say ""

set paths [find_timing_paths -path_delay max -group_path_count $path_limit -endpoint_path_count 1 \
  -slack_max $bound -sort_by_slack]
if {[llength $paths] >= $path_limit} {
  say "FAIL read: $path_limit endpoints or more under the bound; raise PATHS"
  finish FAIL
}
array set count {}
array set worst {}
array set example {}
set total 0
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set class [classify $start $end]
  incr total
  if {![info exists count($class)]} {
    set count($class) 0
    set worst($class) $slack
    set example($class) "$start -> $end"
  }
  incr count($class)
  if {$slack < $worst($class)} {
    set worst($class) $slack
    set example($class) "$start -> $end"
  }
}
say [format "%-18s %9s %10s  %s" class endpoints "worst ps" "worst path"]
foreach class [lsort -command {apply {{a b} {expr {$::worst($a) < $::worst($b) ? -1 : 1}}}} [array names count]] {
  say [format "%-18s %9d %10.1f  %s" $class $count($class) $worst($class) $example($class)]
}
say ""
say "summary: $total endpoints under $bound ps"

# The five worst paths in full, for the record.
foreach path [lrange $paths 0 4] {
  sta::redirect_string_begin
  report_checks -path_delay max -from [get_property $path startpoint] -to [get_property $path endpoint] \
    -format full_clock_expanded -fields {fanout cap slew} -digits 1
  foreach line [split [sta::redirect_string_end] "\n"] {
    lappend lines $line
  }
}
finish PASS
