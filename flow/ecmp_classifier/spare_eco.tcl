source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/ecmp_classifier/settings.tcl

read_top_libraries {SS FF}
read_db $::env(START_DATABASE)
apply_cell_list
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
free_scan_enable
set_parasitics_model

set block [ord::get_db_block]

# The per-net layer range has no OpenROAD command of its own, so it comes from the
# layout tool's hook file.
if {![info exists ::env(LAYOUT_HOOKS)]} {
  error "LAYOUT_HOOKS, the file that holds route_nets_on_layers, is not set"
}
source $::env(LAYOUT_HOOKS)

# NAMES
# The edit names cells and nets as Verilog does, without the database's escapes.
proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc edit_instance {name} {
  set inst [[ord::get_db_block] findInst [database_name $name]]
  if {$inst eq "NULL"} {
    error "the edit names cell $name, which the database lacks"
  }
  return $inst
}

proc edit_net {name} {
  global new_nets
  if {[dict exists $new_nets $name]} {
    return [dict get $new_nets $name]
  }
  if {[regexp {^(.+)/([A-Z0-9]+)$} $name - cell pin]} {
    set net [[[edit_instance $cell] findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "the edit reads the net on $name, which has none"
    }
    return $net
  }
  set net [[ord::get_db_block] findNet [database_name $name]]
  if {$net eq "NULL"} {
    error "the edit names net $name, which the database lacks"
  }
  return $net
}

proc pin_net_name {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "-"
  }
  return [plain_name [$net getName]]
}

# START
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set start_count [llength [$block getInsts]]

set_routing_layers -signal $signal_layers -clock $signal_layers
global_route -start_incremental

# EDIT
# A spare pin must still be on the spare's own tie net and a spare output on no net, so
# that the edit never takes a spare that another fix has used.
set new_nets {}
set used {}
set touched {}
set released {}
set taps 0
set joins 0
set handle [open $::env(SPARE_EDIT)]
set number 0
foreach line [split [read $handle] "\n"] {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    tap {
      lassign $words - name driver pin
      set net [edit_net $name]
      set source [[edit_instance $driver] findITerm $pin]
      if {$source eq "NULL" || [$source getNet] ne $net} {
        error "edit line $number: net $name is not driven by $driver/$pin"
      }
      incr taps
    }
    net {
      set name [lindex $words 1]
      if {[$block findNet $name] ne "NULL" || [dict exists $new_nets $name]} {
        error "edit line $number: net $name exists already"
      }
      dict set new_nets $name [odb::dbNet_create $block $name]
      dict set touched $name 1
    }
    join {
      lassign $words - cell master pin target
      set inst [edit_instance $cell]
      if {[[$inst getMaster] getName] ne $master} {
        error "edit line $number: $cell is a [[$inst getMaster] getName], not a $master"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "edit line $number: $cell has no pin $pin"
      }
      set net [edit_net $target]
      set old [$iterm getNet]
      if {[string match spare_* $cell]} {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
          error "edit line $number: spare $cell is not fixed"
        }
        if {![dict exists $used $cell]} {
          foreach spare_pin [$inst getITerms] {
            if {[$spare_pin isOutputSignal] && ![string match SDF* $master] && [$spare_pin getNet] ne "NULL"} {
              error "edit line $number: spare $cell drives [pin_net_name $spare_pin] already"
            }
          }
        }
        set tie [regsub {_[a-z0-9]+$} $cell {_lo}]
        if {[$iterm isInputSignal] && [pin_net_name $iterm] ne $tie} {
          error "edit line $number: $cell/$pin is on [pin_net_name $iterm], not on its tie $tie"
        }
        dict set used $cell 1
        $inst setDoNotTouch 0
      }
      if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
        dict set released [$old getName] 1
        dict set touched [$old getName] 1
      }
      $iterm connect $net
      dict set touched [$net getName] 1
      incr joins
    }
    default {
      error "edit line $number is not read: $line"
    }
  }
}
close $handle
puts "flow: $taps taps checked, [dict size $new_nets] nets made, $joins pins joined on [dict size $used] spares"

# WIRES
# A net that gained loads keeps its wire and the router adds branches to it. A net that
# lost a pin, a cut tie or the old read bit, loses its wire, since that still ends on the
# pin that left it, and is routed again. A cut tie keeps its net with the tie cell alone:
# a cell with no net at all counts as removed in the sign-off's frozen figures.
foreach name [dict keys $released] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# ROUTE
# The changed nets keep to M2 and M3, which reach every pin of the change, so that the
# upper metal and via layers of the A0 top stay as they are.
set changed_nets [lmap name [dict keys $touched] {plain_name $name}]
route_nets_on_layers $changed_nets M2 M3
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_signal_layer \
  -output_drc $stage_dir/5_2_route_drc.rpt -verbose 1
set markers [router_violations $stage_dir/5_2_route_drc.rpt]
puts "flow: $markers router violations left by the incremental route"
if {$markers > 0} {
  error "$markers router violations, listed in $stage_dir/5_2_route_drc.rpt"
}
set faults [check_wiring]
if {$faults > 0} {
  error "$faults wiring faults after the incremental route"
}

# PROTECTION
foreach cell [dict keys $used] {
  [edit_instance $cell] setDoNotTouch 1
}
foreach net [dict values $new_nets] {
  $net setDoNotTouch 1
}
foreach name [dict keys $released] {
  if {[string match spare_*_lo $name]} {
    [$block findNet $name] setDoNotTouch 1
  }
}

# CELLS
# The edit adds, removes, resizes and moves no cell.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} {
    error "cell $name was added"
  }
  lassign [dict get $start_places $name] x y orient master
  if {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne [list $x $y $orient $master]} {
    incr changed
    puts "flow: cell $name moved or resized"
  }
}
if {$changed > 0 || [llength [$block getInsts]] != $start_count} {
  error "$changed cells moved or resized, [expr {[llength [$block getInsts]] - $start_count}] cells added"
}
puts "flow: [llength [$block getInsts]] cells as at the start, none moved or resized"

# LISTS
set handle [open $stage_dir/spares_used.txt w]
puts $handle [join [lsort [dict keys $used]] "\n"]
close $handle
set handle [open $stage_dir/eco_nets.txt w]
puts $handle [join [lsort $changed_nets] "\n"]
close $handle
puts "flow: [dict size $used] spares used, [llength $changed_nets] nets changed"

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
save_stage 5_2_route
