foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
    error "synth.tcl: argument '$word' is not key=value"
  }
  set option($key) $value
}
foreach key {top out rtl sdc libs macro_libs lefs dont_use threads} {
  if {![info exists option($key)]} {
    error "synth.tcl: $key= is missing"
  }
}
set top $option(top)
set out $option(out)
file mkdir $out
set_thread_count $option(threads)

# LIBRARIES
# The first library sets the units, so the standard cells (ps, fF) come ahead of the macros (ns, pF).
foreach library [concat $option(libs) $option(macro_libs)] {
  read_liberty $library
}
read_lef $option(lefs)

set dont_use {}
foreach list_file $option(dont_use) {
  set handle [open $list_file]
  lappend dont_use {*}[split [string trim [read $handle]] "\n"]
  close $handle
}
if {[llength $dont_use] == 0} {
  error "synth.tcl: the don't-use lists are empty"
}
set_dont_use $dont_use

# DESIGN
# Registers keep their names, constants and twins, so that the RTL check pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

set blackbox_options {}
foreach module [expr {[info exists option(blackboxes)] ? $option(blackboxes) : {}}] {
  lappend blackbox_options -blackbox $module
}
read_rtl -top $top {*}$blackbox_options {*}$option(rtl)
link_design $top

# An always-enabled clock gate would otherwise become a wire. The filter warns once (SDC-002)
# because registers have no cell yet, which does not matter for library instances.
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

# The SDC may source files from one more folder than its own.
if {[info exists option(sdc_dir)] && $option(sdc_dir) ne ""} {
  read_sdc -read_dir $option(sdc_dir) $option(sdc)
} else {
  read_sdc $option(sdc)
}

# SYNTHESIS
synthesize -stages $out/stages

set kept_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $kept_gates] != [llength $clock_gates]} {
  error "synth.tcl: [llength $clock_gates] clock gates instantiated, [llength $kept_gates] in the netlist"
}

write_netlist -flat -paths $out/synth.v
write_netlist $out/synth_hier.v

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells_by_module.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 50 -format end > $out/endpoints.txt
report_checks -path_count 10 > $out/paths.txt
report_check_types > $out/design_rules.txt
report_self_check > $out/self_check.txt
