source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/bank_tile/settings.tcl

# One corner a session, because a view written with several corners loaded takes
# the slow corner's clock-to-output.
set corner $::env(CORNER)
set view_stage $::env(VIEW_STAGE)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# The views come from a tile with its clock tree built, so that the top sees the tile's
# real clock insertion delay. The routed tile (6_final) gives them its extracted
# parasitics. The tile after its clock tree (4_2_cts), with placement parasitics, gives
# the views that CI's early check of the top reads.
read_libraries $corner
load_stage $view_stage
set ::clock_tree_built 1
read_constraints [constraints_without_driving_cells $::env(SDC) $views_dir/${design}_${corner}_views.sdc]
set_propagated_clock [all_clocks]
read_spef $stage_dir/$view_stage.spef

# TIMING VIEW
set view_name ${design}_[dict get {SS slow TT typical FF fast} $corner]
write_timing_model -library_name $view_name -cell_name $design $views_dir/$view_name.lib

# ABSTRACT
# M1 to M6 and M8 are closed over the whole tile, M7 keeps only the grid's via pads
# and M9 only the supply pins, which is what the top may use.
if {$corner eq "SS"} {
  set exact_file $views_dir/${design}_exact.lef
  write_abstract_lef -bloat_factor 0 $exact_file
  set handle [open $exact_file]
  set text [read $handle]
  close $handle

  set die [[ord::get_db_block] getDieArea]
  set die_box "0 0 [microns [$die dx]] [microns [$die dy]]"
  set obstructions "  OBS\n"
  foreach layer {M1 M2 M3 M4 M5 M6 M8} {
    append obstructions "    LAYER $layer ;\n      RECT $die_box ;\n"
  }
  append obstructions "    LAYER M7 ;\n"
  set in_obstructions 0
  set layer ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstructions 1
      continue
    }
    if {!$in_obstructions} {
      continue
    }
    if {[regexp {^\s*END\s*$} $line]} {
      set in_obstructions 0
    } elseif {![regexp {LAYER\s+(\S+)} $line -> layer] && $layer eq "M7"} {
      append obstructions "$line\n"
    }
  }
  append obstructions "  END\n"

  set start [string first "  OBS\n" $text]
  set end [string first "END $design" $text]
  if {$start < 0 || $end < 0} {
    error "$exact_file has no obstruction section to replace"
  }
  set text [string replace $text $start [expr {$end - 1}] $obstructions]
  regsub {(\n  SIZE [^\n]*\n)} $text "\\1  SYMMETRY X Y ;\n" text
  set handle [open $views_dir/$design.lef w]
  puts -nonewline $handle $text
  close $handle
  file delete $exact_file
  puts "flow: wrote $views_dir/$design.lef"
}
