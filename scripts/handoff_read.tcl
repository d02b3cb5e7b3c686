set platform_dir $::env(PLATFORM_DIR)
set sdc_file $::env(SDC)
set failures {}

proc fail {reason} {
  global failures
  puts "handoff read: FAIL $reason"
  lappend failures $reason
}

proc finish {} {
  global failures sdc_file
  if {[llength $failures] > 0} {
    exit 1
  }
  puts "handoff read: PASS [file tail $sdc_file]"
  exit 0
}

# Runs a command and fails on any warning or error that it prints.
proc quiet {label command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$failed} {
    fail "$label: $message"
  }
  foreach line [split $output "\n"] {
    if {[regexp -nocase {warning|error} $line]} {
      fail "$label: $line"
    }
  }
}

# FOLDER
# The level is the one whose netlist lies here, and the corner comes from the file's name.
set netlists [glob -nocomplain *.v]
if {[llength $netlists] != 1} {
  fail "expected one netlist in [pwd], found [llength $netlists]"
  finish
}
set level [file rootname [lindex $netlists 0]]
if {![regexp {_(slow|typical|fast)\.sdc$} $sdc_file -> corner_name]} {
  fail "[file tail $sdc_file] names no corner"
  finish
}
set corner [dict get {slow SS typical TT fast FF} $corner_name]

set handle [open $sdc_file]
set text [read $handle]
close $handle
foreach line [split $text "\n"] {
  if {[regexp {^\s*(source|read_sdc|include)\M} $line]} {
    fail "[file tail $sdc_file] reads another file: $line"
  }
}
if {[llength $failures] > 0} {
  finish
}

# LIBRARIES
# The kit's cells and SRAMs at the corner, and the abstract and timing views of any block
# that the netlist holds, which lie in this folder.
quiet "read the kit's technology LEF" [list read_lef $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach lef [concat [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef] \
    [lmap macro {fakeram7_64x256 fakeram7_128x64 fakeram_256x128} {file join $platform_dir lef $macro.lef}]] {
  quiet "read [file tail $lef]" [list read_lef $lef]
}
foreach lef [glob -nocomplain *.lef] {
  if {$lef ne "$level.lef"} {
    quiet "read $lef" [list read_lef $lef]
  }
}
foreach vt {RVT LVT SLVT} {
  foreach {group release} {SEQ 220123 AO 211120 OA 211120 INVBUF 220122 SIMPLE 211120} {
    set found [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
    if {[llength $found] != 1} {
      fail "expected one $corner library for $group $vt in the kit, found [llength $found]"
      finish
    }
    quiet "read [file tail [lindex $found 0]]" [list read_liberty [lindex $found 0]]
  }
}
foreach macro {fakeram7_64x256 fakeram7_128x64 fakeram_256x128} {
  quiet "read $macro.lib" [list read_liberty $platform_dir/lib/NLDM/$macro.lib]
}
foreach view [glob -nocomplain *_$corner_name.lib] {
  if {$view ne "${level}_$corner_name.lib"} {
    quiet "read $view" [list read_liberty $view]
  }
}

# NETLIST AND PARASITICS
quiet "read $level.v" [list read_verilog $level.v]
quiet "link $level" [list link_design $level]
quiet "read $level.spef" [list read_spef $level.spef]
if {[llength $failures] > 0} {
  finish
}

# CONSTRAINTS
quiet "read [file tail $sdc_file]" [list read_sdc $sdc_file]
if {[llength $failures] > 0} {
  finish
}

# TIMING
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
puts $annotation
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    fail "no $check path is timed"
    continue
  }
  set worst($check) [format %.1f [tcl::mathfunc::min {*}[lmap end $ends {sta::time_sta_ui [$end slack]}]]]
}
report_checks -path_delay max -group_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
if {[llength $failures] == 0} {
  puts "handoff read: [file tail $sdc_file] on $level.v and $level.spef, worst setup $worst(setup) ps, hold $worst(hold) ps"
}
finish
