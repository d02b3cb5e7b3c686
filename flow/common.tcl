set platform_dir $::env(PLATFORM_DIR)
set stage_dir $::env(STAGE_DIR)
set flow_dir [file dirname [info script]]

# LIBRARIES
# Every threshold flavour is read, so that any cell of the approved list resolves.
# With several corners (such as {SS FF}) each gets its own timing corner, named slow,
# typical or fast, and the SRAMs' single view is read into every one of them.
proc read_libraries {corners {extra_lefs {}} {extra_libs {}}} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram7_64x256 fakeram7_128x64 fakeram_256x128} {
    read_lef $platform_dir/lef/$macro.lef
  }
  foreach lef $extra_lefs {
    read_lef $lef
  }

  set corner_option {}
  if {[llength $corners] > 1} {
    define_corners {*}[lmap corner $corners {corner_name $corner}]
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set corner_option [list -corner [corner_name $corner]]
    }
    foreach vt {RVT LVT SLVT} {
      foreach {group release} {SEQ 220123 AO 211120 OA 211120 INVBUF 220122 SIMPLE 211120} {
        set found [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
        if {[llength $found] != 1} {
          error "expected one $corner library for $group $vt, found [llength $found]"
        }
        read_liberty {*}$corner_option [lindex $found 0]
      }
    }
    foreach macro {fakeram7_64x256 fakeram7_128x64 fakeram_256x128} {
      read_liberty {*}$corner_option $platform_dir/lib/NLDM/$macro.lib
    }
    foreach lib $extra_libs {
      read_liberty {*}$corner_option $lib
    }
  }
}

proc corner_name {corner} {
  return [dict get {SS slow TT typical FF fast} $corner]
}

# The approved cell list is applied to every step that adds or sizes cells.
proc apply_cell_list {} {
  set list_file $::env(CELLS_DIR)/dont_use.txt
  set handle [open $list_file]
  set cells [split [string trim [read $handle]] "\n"]
  close $handle
  if {[llength $cells] == 0} {
    error "$list_file is empty"
  }
  set_dont_use $cells
  puts "flow: [llength $cells] cells set don't-use from $list_file"
}

# CONSTRAINTS
# A constraint that matches nothing is an error here, so that a renamed port or
# register can't leave a path unconstrained.
proc read_constraints {sdc_file} {
  if {![file exists $sdc_file]} {
    error "constraints $sdc_file are missing"
  }
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc_file} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$failed} {
    error "reading $sdc_file failed: $message"
  }
  set unmatched [regexp -all -line {^.*(not found|matches nothing|no match).*$} $output]
  if {$unmatched > 0} {
    error "$unmatched constraints in $sdc_file match nothing"
  }
}

# Scan inputs are left open until the chains are stitched after placement, so open
# SI pins, and scan outputs that no chain drives yet, are counted apart. Every other
# unconstrained endpoint is an error.
proc check_constraints {report_file} {
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report_file
  set handle [open $report_file]
  set lines [split [read $handle] "\n"]
  close $handle
  set block [ord::get_db_block]
  set open_scan_inputs 0
  set open_scan_outputs 0
  set timed_by_exception 0
  set unconstrained {}
  set other_warnings {}
  set in_list 0
  foreach line $lines {
    if {[regexp {^Warning: There (are|is) [0-9]+ unconstrained endpoint} $line]} {
      set in_list 1
      continue
    }
    if {[regexp {^Warning:} $line]} {
      set in_list 0
      lappend other_warnings $line
      continue
    }
    if {$in_list && [regexp {^\s+(\S+)$} $line -> endpoint]} {
      if {[string match scan_out* $endpoint]} {
        incr open_scan_outputs
        continue
      }
      if {[regexp {^(.*)/SI$} $endpoint -> inst_name]} {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} {
          incr open_scan_inputs
          continue
        }
      }
      # A path held only by set_max_delay from an unclocked port is timed although the
      # check lists it.
      set pin [get_pins -quiet $endpoint]
      if {$pin ne "" && [get_property $pin slack_max] ne "INF"} {
        incr timed_by_exception
        continue
      }
      lappend unconstrained $endpoint
    }
  }
  puts "flow: $open_scan_inputs scan inputs and $open_scan_outputs scan outputs open until the chains are stitched"
  puts "flow: $timed_by_exception endpoints timed by path exceptions alone"
  if {[llength $unconstrained] > 0} {
    error "[llength $unconstrained] unconstrained endpoints, such as [lindex $unconstrained 0], listed in $report_file"
  }
  if {[llength $other_warnings] > 0} {
    error "constraint check failed: [lindex $other_warnings 0]"
  }
}

# The functional constraints hold scan_en at 0, which hides its buffer tree from the
# slew limits and its paths from hold repair, although the shift mode times both. The
# layout stages therefore free it and give it the shift mode's minimum input delay of
# 0, with no maximum, so that its setup is left to the shift mode.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports scan_en]
}

proc set_parasitics_model {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

# STAGES
proc save_stage {name} {
  global stage_dir
  file mkdir $stage_dir
  write_db $stage_dir/$name.odb
  write_def $stage_dir/$name.def
  puts "flow: saved $stage_dir/$name.odb and .def"
}

proc load_stage {name} {
  global stage_dir
  read_db $stage_dir/$name.odb
}

# Every cell's supply pins must be on VDD and VSS after each step that adds cells.
proc connect_supplies {} {
  global_connect
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins are unconnected, such as [lindex $open 0]"
  }
}

# The grid itself is checked once it is built, before any cell is placed on it.
proc check_grid {} {
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# QUERIES
# The one macro whose name matches pattern.
proc find_one_instance {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {[string match $pattern [plain_name [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Names as written in Verilog, without the database's escapes.
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {int(round($microns * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

# Snaps a coordinate down onto a grid that starts at origin.
proc snap {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# Ports whose names start with prefix, ordered by bus and then by bit.
proc ports_with_prefix {prefix} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string first $prefix $name] == 0} {
      lappend names $name
    }
  }
  return [lsort -command compare_port_names $names]
}

proc compare_port_names {a b} {
  regexp {^([^\[]*)(\[([0-9]+)\])?$} $a -> base_a - bit_a
  regexp {^([^\[]*)(\[([0-9]+)\])?$} $b -> base_b - bit_b
  set order [string compare $base_a $base_b]
  if {$order != 0} {
    return $order
  }
  if {$bit_a eq ""} { set bit_a -1 }
  if {$bit_b eq ""} { set bit_b -1 }
  return [expr {$bit_a - $bit_b}]
}

# CHECKS
# Every macro is fixed inside the core and overlaps no other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults 0
  foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      puts "flow: macro [$inst getName] is not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "flow: macro [$inst getName] lies outside the core"
      incr faults
    }
    foreach other $macros {
      if {$other eq $inst} {
        break
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "flow: macro [$inst getName] overlaps [$other getName]"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    error "$faults macro placement faults"
  }
  puts "flow: [llength $macros] macros fixed inside the core, none overlapping"
}

# Global placement honours blockages but not halos, so each macro's halo is also
# blocked for placement.
proc set_keep_outs {halo_x halo_y} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    $inst setHalo [dbu $halo_x] [dbu $halo_y] [dbu $halo_x] [dbu $halo_y]
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - [dbu $halo_x]}] [expr {[$box yMin] - [dbu $halo_y]}] \
      [expr {[$box xMax] + [dbu $halo_x]}] [expr {[$box yMax] + [dbu $halo_y]}]
  }
}

proc check_pins_placed {} {
  set open {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set placed 0
    foreach pin [$bterm getBPins] {
      if {[$pin getPlacementStatus] ne "NONE"} {
        set placed 1
      }
    }
    if {!$placed} {
      lappend open [$bterm getName]
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] ports have no pin, such as [lindex $open 0]"
  }
}

# SCAN
# The netlist maps registers to DFFHQN, whose scan twin SDFH has the same clock, data
# and inverted output. Each is replaced by its twin with the scan enable joined and
# the scan input left open for the chain stitching after placement. The reset
# synchronizers keep their plain resettable flops.
proc swap_scan_flops {scan_pairs exempt_patterns} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  set exempt 0
  foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_pairs $plain]} {
      continue
    }
    set name [$inst getName]
    if {[matches_any [plain_name $name] $exempt_patterns]} {
      continue
    }
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_pairs $plain]] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
  }
  if {$swapped == 0} {
    error "no register was swapped to a scan flop"
  }

  set plain_left {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|DHL|DLL)} $master]} {
      continue
    }
    if {[matches_any [plain_name [$inst getName]] $exempt_patterns]} {
      incr exempt
    } else {
      lappend plain_left "[$inst getName] ($master)"
    }
  }
  puts "flow: $swapped registers swapped to scan flops, $exempt left in the reset synchronizers"
  if {[llength $plain_left] > 0} {
    error "[llength $plain_left] registers have no scan twin, such as [lindex $plain_left 0]"
  }
}

# HOLD REPAIR
# The cells that hold repair inserts are counted by name against those that stood
# before, not by the names that repair gives them, so that a report that looks for
# them by name can check its count against this line.
proc repair_hold {margin} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] 1
  }
  repair_timing -hold -hold_margin $margin
  set inserted 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      incr inserted
    }
  }
  puts "flow: $inserted hold cells inserted by hold repair"
  return $inserted
}

# SCAN ORDER BY CLOCK LEAF
# A scan hop between flops on two leaf nets of the tree carries their skew and the
# derate on both branches, and at the fast corner such hops end a few ps above the
# hold margin, where hold repair still pads them. Once the tree stands, the flops of
# each chain segment (between its ports, tile pins and lockup latches) are taken leaf
# by leaf, in the order in which the segment first reaches each leaf, so that only
# the hop into a new leaf crosses the tree. A segment keeps its first flop, and its
# tail pin moves to the new last flop.

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The flop, latch or tile pin that drives a pin through plain buffers, or NULL for a port.
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SI] ne "NULL" && ![[$inst getMaster] isBlock]}]
}

proc leaf_net {inst} {
  return [[$inst findITerm CLK] getNet]
}

proc clock_leaf_hops {segments} {
  set hops 0
  foreach segment $segments {
    foreach from [lrange $segment 0 end-1] to [lrange $segment 1 end] {
      if {[leaf_net $from] ne [leaf_net $to]} {
        incr hops
      }
    }
  }
  return $hops
}

proc order_chains_by_leaf {} {
  set block [ord::get_db_block]

  # Successor of each flop, and the flops that follow anything else
  set next {}
  set heads {}
  set flops 0
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    incr flops
    set source [scan_source [$inst findITerm SI]]
    if {$source ne "NULL" && [is_scan_flop [$source getInst]]} {
      set name [[$source getInst] getName]
      if {[dict exists $next $name]} {
        error "[[$source getInst] getName] drives two scan inputs"
      }
      dict set next $name $inst
    } else {
      lappend heads $inst
    }
  }

  # Tail pins after the last flops, at lockup latches and towards scan_out
  set tails {}
  foreach inst [$block getInsts] {
    if {[string match scan_lockup_* [$inst getName]]} {
      set pin [$inst findITerm D]
      set source [scan_source $pin]
      if {$source ne "NULL" && [is_scan_flop [$source getInst]]} {
        dict set tails [[$source getInst] getName] $pin
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "[$bterm getName] is not driven through buffers"
      }
      set pin [[$driver getInst] findITerm A]
      set source [scan_source $pin]
      if {$source ne "NULL" && [is_scan_flop [$source getInst]]} {
        dict set tails [[$source getInst] getName] $pin
        break
      }
      set net [$pin getNet]
    }
  }

  # Chain segments
  set segments {}
  foreach head $heads {
    set segment [list $head]
    while {[dict exists $next [[lindex $segment end] getName]]} {
      lappend segment [dict get $next [[lindex $segment end] getName]]
    }
    if {![dict exists $tails [[lindex $segment end] getName]]} {
      error "the scan chain segment from [$head getName] ends on no lockup latch or scan output"
    }
    lappend segments $segment
  }
  set chained [tcl::mathop::+ {*}[lmap segment $segments {llength $segment}]]
  if {$chained != $flops} {
    error "[expr {$flops - $chained}] of $flops scan flops lie on no chain segment"
  }

  # Leaf order
  set ordered {}
  foreach segment $segments {
    set by_leaf {}
    foreach inst $segment {
      dict lappend by_leaf [leaf_net $inst] $inst
    }
    set order {}
    foreach leaf [dict keys $by_leaf] {
      lappend order {*}[dict get $by_leaf $leaf]
    }

    # A segment's last flop drives a lockup latch or a port, which a synchronizer's
    # first stage must not.
    set last [lindex $order end]
    if {[string match *first_stage* [$last getName]]} {
      set order [linsert [lrange $order 0 end-1] end-1 $last]
    }
    lappend ordered $order
  }

  # Rewiring
  set moved 0
  set released {}
  foreach segment $segments order $ordered {
    set tail [dict get $tails [[lindex $segment end] getName]]
    foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
      set pin [$to findITerm SI]
      set net [[$from findITerm QN] getNet]
      if {[$pin getNet] ne $net} {
        lappend released [[$pin getNet] getName]
        $pin disconnect
        $pin connect $net
        incr moved
      }
    }
    set net [[[lindex $order end] findITerm QN] getNet]
    if {[$tail getNet] ne $net} {
      lappend released [[$tail getNet] getName]
      $tail disconnect
      $tail connect $net
    }
  }

  # A buffer that drove only a moved scan input goes, and so does the one before it
  # if that is left without a load too.
  set removed 0
  set released [lsort -unique $released]
  while {[llength $released] > 0} {
    set released [lassign $released name]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "the new scan order left net [$net getName] without a load"
    }
    set buffer [$driver getInst]
    set input_net [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
    if {$input_net ne "NULL"} {
      lappend released [$input_net getName]
    }
  }
  puts "flow: [llength $segments] scan chain segments, $moved scan inputs moved, $removed buffers left without a load removed"
  puts "flow: scan hops across clock leaves: [clock_leaf_hops $segments] before, [clock_leaf_hops $ordered] after"
}

# REPORTS
proc report_placed_timing {report_file} {
  puts "flow: placed timing at the slow corner, estimated parasitics"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_checks -path_delay max -group_path_count 10 -format end > $report_file
  report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report_file
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $report_file
  report_design_area
}

# Worst setup and hold slack of each corner, with the paths behind them in report_file.
proc report_corner_timing {report_file} {
  set handle [open $report_file w]
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    foreach {check delay} {setup max hold min} {
      sta::redirect_string_begin
      report_checks -scenes $corner -path_delay $delay -format end -group_path_count 1
      set summary [sta::redirect_string_end]
      set slacks [regexp -all -inline -line {\S+\s+\((?:MET|VIOLATED)\)$} $summary]
      if {[llength $slacks] == 0} {
        close $handle
        error "no $check paths reported at the $corner corner"
      }
      set worst [tcl::mathfunc::min {*}[lmap slack $slacks {lindex $slack 0}]]
      puts [format "flow: %s corner %s worst slack %.1f ps" $corner $check $worst]
      puts $handle "$corner corner, $check"
      puts $handle $summary
      sta::redirect_string_begin
      report_checks -scenes $corner -path_delay $delay -group_path_count 3 -fields {fanout cap slew} -digits 1
      puts $handle [sta::redirect_string_end]
    }
  }
  close $handle
  report_tns -digits 1
}

# The router's own check of the routed layout. Each marker in the report starts with
# its violation type, and a report that has text but no such line is not read as clean.
proc router_violations {report_file} {
  file delete $report_file
  detailed_route -check_only -output_drc $report_file
  if {![file exists $report_file]} {
    error "the router wrote no report to $report_file"
  }
  set handle [open $report_file]
  set text [read $handle]
  close $handle
  set count [regexp -all -line {^\s*violation type:} $text]
  if {$count == 0 && [string trim $text] ne ""} {
    error "no violation could be read from $report_file"
  }
  return $count
}

# The timing model counts a clock port's driving cell into every arc, and the top
# adds its own driver again, so views are written from a copy of the constraints
# without set_driving_cell.
proc constraints_without_driving_cells {sdc_file copy_file} {
  set source [open $sdc_file]
  set copy [open $copy_file w]
  set dropped 0
  set continued 0
  foreach line [split [read $source] "\n"] {
    if {$continued || [regexp {^\s*set_driving_cell\M} $line]} {
      set continued [regexp {\\$} $line]
      incr dropped
      continue
    }
    puts $copy $line
  }
  close $source
  close $copy
  puts "flow: $dropped set_driving_cell lines left out of $copy_file"
  return $copy_file
}

# Standard cells with a function, leaving out macros, taps and fill.
proc count_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr count
  }
  return $count
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no LEF macro named $name"
  }
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}
