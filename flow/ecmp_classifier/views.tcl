source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/ecmp_classifier/settings.tcl

# One corner a session, because a view written with several corners loaded takes
# the slow corner's clock-to-output.
set corner $::env(CORNER)
set views_dir $stage_dir/views
file mkdir $views_dir

read_top_libraries $corner
load_stage 6_final
set ::clock_tree_built 1
read_constraints [constraints_without_driving_cells $::env(SDC) $views_dir/${design}_${corner}_views.sdc]
set_propagated_clock [all_clocks]
read_spef $stage_dir/6_final.spef

# TIMING VIEW
set view_name ${design}_[corner_name $corner]
write_timing_model -library_name $view_name -cell_name $design $views_dir/$view_name.lib

# ABSTRACT
# The chip sees the block closed on M1 to M8, with its supply pins on M9.
if {$corner eq "SS"} {
  set exact_file $views_dir/${design}_exact.lef
  write_abstract_lef -bloat_factor 0 $exact_file
  set handle [open $exact_file]
  set text [read $handle]
  close $handle

  set die [[ord::get_db_block] getDieArea]
  set die_box "0 0 [microns [$die dx]] [microns [$die dy]]"
  set obstructions "  OBS\n"
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
    append obstructions "    LAYER $layer ;\n      RECT $die_box ;\n"
  }
  append obstructions "  END\n"

  set start [string first "  OBS\n" $text]
  set end [string first "END $design" $text]
  if {$start < 0 || $end < 0} {
    error "$exact_file has no obstruction section to replace"
  }
  set text [string replace $text $start [expr {$end - 1}] $obstructions]
  set handle [open $views_dir/$design.lef w]
  puts -nonewline $handle $text
  close $handle
  file delete $exact_file
  puts "flow: wrote $views_dir/$design.lef"
}
