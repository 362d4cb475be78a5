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
# one whose clock arrives earlier. The order is read from the clock stage's
# report of mean early arrivals at FF with global-route parasitics. On the
# swept netlist and its outline these were R0 148.6, R3 139.6, R4 143.5 and
# R5 144.0 ps (R5 only 0.5 ps after R4), so R0 leads into R3 and R5 into R4.
# Release 1.0's layout had them the other way round.
proc joined_regions { } {
  return {{gate_r0 gate_r3} {gate_r5 gate_r4}}
}
