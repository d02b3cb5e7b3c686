source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/ecmp_classifier/settings.tcl

read_top_libraries {SS FF}
load_stage 5_2_route
apply_cell_list
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_parasitics_model

set block [ord::get_db_block]

# FILL CHECK
# Every row must be covered end to end by cells, taps, decaps and fill.
set spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set open_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  foreach span [dict get $spans [$box yMin]] {
    lassign $span x0 x1
    if {$x0 >= [$box xMin] && $x1 <= [$box xMax]} {
      incr covered [expr {$x1 - $x0}]
    }
  }
  if {$covered != [$box xMax] - [$box xMin]} {
    incr open_rows
  }
}
if {$open_rows > 0} {
  error "$open_rows rows are not filled end to end"
}
puts "flow: [llength [$block getRows]] rows filled end to end"

# ROUTER CHECK
set markers [router_violations $stage_dir/6_final_drc.rpt]
puts "flow: $markers router violations on the filled layout"
if {$markers > 0} {
  error "$markers router violations, listed in $stage_dir/6_final_drc.rpt"
}

# DATABASE, DEF AND NETLIST
# Written before extraction, which drops the router's patches.
save_stage 6_final
set physical_cells {}
foreach master [concat {*}[lmap library [[ord::get_db] getLibs] {$library getMasters}]] {
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [string match DECAP* [$master getName]]} {
    lappend physical_cells [$master getName]
  }
}
write_verilog -remove_cells $physical_cells $stage_dir/6_final.v

# CELLS AND WIRES
set kinds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isFiller] || [string match DECAP* [$master getName]]} {
    set kind fill
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[string match clkbuf_* $name]} {
    set kind clock_tree
  } elseif {[string match hold* $name]} {
    set kind hold
  } else {
    set kind logic
  }
  dict incr kinds $kind
}
dict for {kind count} $kinds {
  puts "flow: $count $kind cells"
}
puts "flow: [count_cells] placed standard cells without taps and fill"

set wire_length 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr wire_length [$wire getLength]
  }
}
puts [format "flow: %.0f um of signal wire" [microns $wire_length]]

# EXTRACTED TIMING
# The rules give one set of parasitics, which both corners read.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/6_final.spef
}
report_corner_timing $stage_dir/6_final_timing.rpt

# SCAN ENABLE HOLD
# The shift mode's hold on scan_en paths, which the functional constraints hide.
free_scan_enable
set handle [open $stage_dir/6_final_timing.rpt a]
foreach corner {slow fast} {
  set path [lindex [find_timing_paths -from [get_ports scan_en] -path_delay min -scenes $corner] 0]
  if {$path eq ""} {
    close $handle
    error "no hold path from scan_en at the $corner corner"
  }
  puts [format "flow: %s corner scan_en hold worst slack %.1f ps" $corner [get_property $path slack]]
  puts $handle "$corner corner, scan_en hold"
  sta::redirect_string_begin
  report_checks -from [get_ports scan_en] -path_delay min -scenes $corner -digits 1
  puts $handle [sta::redirect_string_end]
}
close $handle
report_clock_skew > $stage_dir/6_final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/6_final_limits.rpt
report_design_area
