source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/bank_tile/settings.tcl

read_libraries {SS FF}
load_stage 4_1_stitch
apply_cell_list
read_constraints $::env(SDC)
set_parasitics_model

set block [ord::get_db_block]

# SRAM CLOCKS OFF THE TREE
# The tree builder would put the SRAMs on a tree of their own, balanced apart from the
# registers. Their clock pins are taken off until the register tree stands.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    $iterm disconnect
    lappend sram_clock_pins $iterm
  }
}

# TREE
# The clock is estimated on M5 (about 19 ohm/um), not at the 51 ohm/um that the
# platform assumes for clock wires. The skew limit keeps the port registers within
# 30 ps of the mean arrival.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cells_before_tree [count_cells]
clock_tree_synthesis -max_skew 20 -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_R
report_cts -out_file $stage_dir/4_2_cts_tree.rpt
set tree_cells [expr {[count_cells] - $cells_before_tree}]
estimate_parasitics -placement

# SRAM CLOCKS ON THE TREE
# Each SRAM clock pin (25 fF) gets its own buffer beside it, so that its load stays
# off the tree's net and the tree's other branches keep their balance. The buffer is
# fed from the tree buffer whose fast-corner arrival makes the SRAM clock lead the
# registers' mean by sram_clock_lead. The SRAM inputs need 50 ps of hold, and a
# clock that is early by that much saves several hold buffers on each of the 1,347
# inputs. Setup into the SRAMs has over 150 ps to spare at placement, and the read
# data gain the same lead. The buffer and its wire are first taken as buffer_delay,
# and each tap is then chosen again with the delay measured. The lead and the window
# are settings.
set buffer_delay 25.0

proc mean_register_arrival {} {
  set arrivals {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
    lappend arrivals [get_property $pin arrival_min_rise]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc pin_arrival {inst pin} {
  return [get_property [get_pins [get_full_name [get_cells [$inst getName]]]/$pin] arrival_min_rise]
}

# The tree buffer nearest to (x, y) whose output arrives within lead_window of target.
# Data buffers of the same cell can arrive in the window too, so only the tree builder's
# own buffers are taken.
proc nearest_tap {x y target} {
  global block clock_buffers lead_window
  set best ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_buffers || ![string match clkbuf_* [$inst getName]]} {
      continue
    }
    if {abs([pin_arrival $inst Y] - $target) > $lead_window} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs([microns [$box xMin]] - $x) + abs([microns [$box yMin]] - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $inst $distance]
    }
  }
  if {$best eq ""} {
    error "no tree net arrives within $lead_window ps of [format %.1f $target] ps for the SRAM clocks"
  }
  return [lindex $best 0]
}

set mean_arrival [mean_register_arrival]
set sram_clock_buffers {}
foreach iterm $sram_clock_pins {
  set pin_box [$iterm getBBox]
  set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set tap [nearest_tap $x $y [expr {$mean_arrival - $sram_clock_lead - $buffer_delay}]]
  $iterm connect [[$tap findITerm Y] getNet]
  set sram_pin [get_full_name [get_cells [[$iterm getInst] getName]]]/clk
  set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins [get_pins $sram_pin] \
    -location [list $x $y] -buffer_name sram_clock]
  lappend sram_clock_buffers [list $iterm [$block findInst [get_full_name $buffer]] $x $y]
}
detailed_placement
estimate_parasitics -placement

foreach entry $sram_clock_buffers {
  lassign $entry iterm buffer x y
  set measured [expr {[pin_arrival [$iterm getInst] clk] - [pin_arrival $buffer A]}]
  set tap [nearest_tap $x $y [expr {$mean_arrival - $sram_clock_lead - $measured}]]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [[$tap findITerm Y] getNet]
}
estimate_parasitics -placement

foreach entry $sram_clock_buffers {
  set sram [[lindex $entry 0] getInst]
  set lead [expr {[mean_register_arrival] - [pin_arrival $sram clk]}]
  puts [format "flow: %s clock leads the registers' mean by %.1f ps at the fast corner" [$sram getName] $lead]
  if {abs($lead - $sram_clock_lead) > 2 * $lead_window} {
    error "[$sram getName] clock leads by [format %.1f $lead] ps, not $sram_clock_lead"
  }
}

# SCAN ORDER
order_chains_by_leaf
estimate_parasitics -placement

# CONSTRAINTS AGAINST THE TREE
# The port budgets count from the registers' mean clock arrival, which only the built
# tree gives, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
free_scan_enable
estimate_parasitics -placement
report_clock_skew > $stage_dir/4_2_cts_skew.rpt

# TIMING REPAIR
# Hold is repaired to a margin of hold_margin, because flat timing at the top reads
# hold inside a tile 4 to 6 ps worse than the tile alone.
set hold_margin 6
repair_design
repair_timing -setup {*}$setup_repair_options
set hold_cells [repair_hold $hold_margin]

# LEGALIZATION
detailed_placement
connect_supplies
check_placement
check_macros

estimate_parasitics -placement
puts "flow: $tree_cells clock tree cells, $hold_cells hold cells, [count_cells] cells in all"
report_corner_timing $stage_dir/4_2_cts_timing.rpt
report_design_area

save_stage 4_2_cts

# NETLIST AND PARASITICS
# CI stops at this stage, so its tile views and check cases read these.
write_verilog $stage_dir/4_2_cts.v
estimate_parasitics -placement -spef_file $stage_dir/4_2_cts.spef

# The estimate writes one file a corner, named after it. Both hold the same values,
# because every corner takes the kit's one set of layer RC values, so one is kept.
file rename -force $stage_dir/4_2_cts_slow.spef $stage_dir/4_2_cts.spef
file delete $stage_dir/4_2_cts_fast.spef
