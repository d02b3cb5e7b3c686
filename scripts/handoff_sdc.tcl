source [file join [file dirname [info script]] .. flow common.tcl]

set level $::env(LEVEL)
set corner $::env(CORNER)
set sdc_file $::env(SDC)
set output_file $::env(OUTPUT)
set database $stage_dir/6_final.odb
set parasitics $stage_dir/6_final.spef

# LAYOUT
if {$level eq "ecmp_classifier"} {
  read_libraries $corner [list $::env(TILE_VIEWS)/bank_tile.lef] \
    [list $::env(TILE_VIEWS)/bank_tile_[corner_name $corner].lib]
} else {
  read_libraries $corner
}
read_db $database
read_spef $parasitics

# CONSTRAINTS
# Read as sign-off reads them: parasitics first, the tree built, the file sourced from the
# project's root, clocks propagated and the parasitics read again. Every port delay is
# recorded in order, so that each can be matched to its command in the file.
set delay_calls {}
foreach command {set_input_delay set_output_delay} {
  rename ::$command ::recorded_$command
  proc ::$command {args} [format {
    lappend ::delay_calls [list %1$s $args]
    uplevel 1 [list ::recorded_%1$s {*}$args]
  } $command]
}
set ::clock_tree_built 1
source $sdc_file
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
read_spef $parasitics

# REFERENCE ARRIVALS
# The early and late arrival of the clock's rising edge at a register clock pin.
proc clock_arrival {clock pin} {
  sta::redirect_string_begin
  report_arrival -digits 6 $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin]: $text"
  }
  return [list $early $late]
}

proc option_value {words option} {
  set at [lsearch -exact $words $option]
  if {$at < 0} {
    return ""
  }
  return [lindex $words $at+1]
}

proc ps {value} {
  return [format %.3f $value]
}

# The reconvergence credit of the worst output delay check at a port, signed as the timer
# adds it to the required time; 0 where no such check ends at the port.
proc port_credit {port side} {
  set credit 0.0
  set worst ""
  foreach end [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {[$end is_output_delay] && ($worst eq "" || [$end slack] < $worst)} {
      set worst [$end slack]
      set credit [sta::time_sta_ui [$end check_crpr]]
    }
  }
  return $credit
}

# A bus whose every bit shares a value is written as name[*].
proc bus_name {name} {
  if {[regexp {^(.*)\[[0-9]+\]$} $name -> base]} {
    return $base
  }
  return ""
}

set bus_widths {}
foreach port [get_ports *] {
  set base [bus_name [get_full_name $port]]
  if {$base ne ""} {
    dict incr bus_widths $base
  }
}

proc port_list {names} {
  global bus_widths
  set counts {}
  foreach name $names {
    set base [bus_name $name]
    if {$base ne ""} {
      dict incr counts $base
    }
  }
  set items {}
  foreach name [lsort -command compare_port_names $names] {
    set base [bus_name $name]
    if {$base eq "" || [dict get $counts $base] < [dict get $bus_widths $base]} {
      lappend items $name
    } elseif {"$base\[*\]" ni $items} {
      lappend items "$base\[*\]"
    }
  }
  set lines {}
  for {set at 0} {$at < [llength $items]} {incr at 6} {
    lappend lines [join [lrange $items $at $at+5] " "]
  }
  return "\[get_ports {[join $lines " \\\n  "]}\]"
}

# One plain command for each group of ports that shares a value.
proc plain_delays {command words} {
  set known {-clock -reference_pin -max -min}
  set ports [lindex $words end]
  set budget [lindex $words end-1]
  foreach word [lrange $words 0 end-2] {
    if {[string match -* $word] && $word ni $known} {
      error "$command with $word is not supported"
    }
  }
  set clock [option_value $words -clock]
  set sides {}
  foreach side {max min} {
    if {"-$side" in $words} {
      lappend sides $side
    }
  }
  if {[llength $sides] == 0} {
    set sides {max min}
  }
  lassign [clock_arrival $clock [option_value $words -reference_pin]] early late
  set lines {}
  foreach side $sides {
    set groups {}
    foreach port $ports {
      set name [get_full_name $port]
      if {$command eq "set_input_delay"} {
        set value [expr {$budget + ($side eq "max" ? $late : $early)}]
      } else {
        set value [expr {$budget - ($side eq "max" ? $early : $late) - [port_credit $port $side]}]
      }
      dict lappend groups [ps $value] $name
    }
    foreach value [lsort -real [dict keys $groups]] {
      lappend lines "$command -clock $clock -$side $value [port_list [dict get $groups $value]]"
    }
  }
  return [join $lines "\n"]
}

# HAND-OFF CONSTRAINTS
# The source file is copied command by command. The procedures' source line is dropped,
# each reference register becomes a comment with its arrival, and each delay that counts
# from one becomes plain delays from the clock edge at the port.
set handle [open $sdc_file]
set text [read $handle]
close $handle

set body {}
set helper_variables {}
set command {}
foreach line [split [string trimright $text "\n"] "\n"] {
  append command $line "\n"
  if {![info complete $command] || [regexp {\\$} $line]} {
    continue
  }
  set command [string trimright $command "\n"]
  if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $command]} {
    set command {}
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $command -> variable clock]} {
    set pin [option_value [set ::$variable] -reference_pin]
    if {$pin eq ""} {
      error "at_mean_arrival gave $clock no reference register"
    }
    set arrivals [clock_arrival $clock $pin]
    lappend helper_variables $variable
    lappend body "# $clock reaches [get_full_name $pin], the register nearest its mean arrival,"
    lappend body "# at [ps [lindex $arrivals 0]] ps early and [ps [lindex $arrivals 1]] ps late. Input delays add that arrival,"
    lappend body "# and output delays take it off with the reconvergence credit of each port's worst path,"
    lappend body "# so that both count from the clock edge at the port."
    set command {}
    continue
  }
  if {[regexp {^\s*(set_input_delay|set_output_delay)\M} $command -> name]} {
    set delay_calls [lassign $delay_calls call]
    if {[lindex $call 0] ne $name} {
      error "the recorded delays do not follow the file at: $command"
    }
    set words [lindex $call 1]
    if {[option_value $words -reference_pin] ne ""} {
      lappend body [plain_delays $name $words]
      set command {}
      continue
    }
  }
  foreach variable $helper_variables {
    if {[regexp [format {\$%s\M} $variable] $command]} {
      error "$variable is used outside a port delay: $command"
    }
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|clock_tree_built} $command]} {
    error "the hand-off constraints can't hold: $command"
  }
  lappend body $command
  set command {}
}
if {[llength $delay_calls] > 0} {
  error "[llength $delay_calls] recorded delays have no command in $sdc_file"
}

set handle [open $output_file.new w]
puts $handle "# Generated by scripts/handoff_sdc.tcl from $database and its parasitics, with $sdc_file,\
  at the [corner_name $corner] corner ($corner)."
puts $handle [join $body "\n"]
puts $handle ""
puts $handle "# CLOCK TREE"
puts $handle "# The port delays count from the clock edge at the port through the built tree."
puts $handle "set_propagated_clock \[all_clocks\]"
close $handle
file rename -force $output_file.new $output_file
puts "handoff: wrote $output_file"
