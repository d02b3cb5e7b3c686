read_db $::env(DATABASE)
set block [ord::get_db_block]

# FIRST REGISTER BEHIND key0_in_valid
set register ""
set nets [list [[$block findBTerm key0_in_valid] getNet]]
while {$register eq "" && [llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        set register $inst
        break
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    if {$register ne ""} {
      break
    }
  }
  set nets $next
}
if {$register eq ""} {
  error "no register behind key0_in_valid"
}

# FOUR BUFFERS AHEAD OF ITS CLOCK PIN
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
lassign [$register getLocation] x y
for {set index 0} {$index < 4} {incr index} {
  set buffer [odb::dbInst_create $block $master late_clock_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block late_clock_net_$index]
  [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
puts "late register: [$register getName]"
write_db $::env(OUTPUT)
