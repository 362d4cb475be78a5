# Shift case analysis with the region gates passing the clock

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so with
# test_mode held at its port every register behind a region gate loses its
# clock in the shift mode. These procedures find the gates' SE pins among
# the loads of test_mode's buffer tree, so that the case can be kept off them.
proc test_mode_loads {} {
  set block [ord::get_db_block]
  set loads {}
  set nets [list [[$block findBTerm test_mode] getNet]]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match BUF* $master] } {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend loads [list [$inst getName]/[[$iterm getMTerm] getName] $master]
      }
    }
  }
  return $loads
}

proc region_gate_test_pins {} {
  set pins {}
  foreach load [test_mode_loads] {
    lassign $load pin master
    if { [string match ICG* $master] && [string match */SE $pin] } {
      lappend pins $pin
    }
  }
  if { [llength $pins] != 6 } {
    error "expected the SE pins of six region gates on test_mode, found [llength $pins]"
  }
  return $pins
}

# The case moves from the port to every other load, and the SE pins stay free.
proc hold_test_mode_outside_gates {} {
  unset_case_analysis [get_ports test_mode]
  set free [region_gate_test_pins]
  foreach load [test_mode_loads] {
    set pin [lindex $load 0]
    if { $pin ni $free } {
      set_case_analysis 1 [get_pins $pin]
    }
  }
  return $free
}
