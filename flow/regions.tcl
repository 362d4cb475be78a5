# Clock regions of the core_clk flops, and the regions that share scan chains

# Region of a core_clk pin: the first path component of the region gate
# (ICG) that the pin sits behind, as gate_r3, or an empty string
proc clock_region { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    set driver ""
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver $term
        break
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      return [lindex [split [$inst getName] /] 0]
    }
    set inputs {}
    foreach term [$inst getITerms] {
      if { [$term isInputSignal] } {
        lappend inputs $term
      }
    }
    if { [llength $inputs] != 1 } {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# The two pairs of regions that share scan chains, each as {later earlier}:
# a joined chain runs through the first region and then the second, so that
# its one crossing goes from the region whose clock arrives later into the
# one whose clock arrives earlier. On release 1.0's final database at FF the
# mean clock arrivals were R0 134.5, R3 138.7, R4 142.1 and R5 140.2 ps, so
# R3 comes after R0 and R4 after R5. (At its clock stage, with placement
# parasitics, R3 and R0 were within 0.5 ps and R4 2.0 ps after R5.)
proc joined_regions { } {
  return {{gate_r3 gate_r0} {gate_r4 gate_r5}}
}
