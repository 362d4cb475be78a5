# Cells without a load

# A cell has no load when none of its signal outputs reaches an input pin or a
# port. Cells with no signal output (taps, fill, decaps) are never counted.
proc net_has_load { net } {
  if { $net == "NULL" } {
    return 0
  }
  if { [llength [$net getBTerms]] > 0 } {
    return 1
  }
  foreach term [$net getITerms] {
    if { [$term isInputSignal] } {
      return 1
    }
  }
  return 0
}

proc cell_outputs { inst } {
  set outputs {}
  foreach term [$inst getITerms] {
    if { [$term isOutputSignal] } {
      lappend outputs $term
    }
  }
  return $outputs
}

proc cell_without_load { inst } {
  if { [[$inst getMaster] isBlock] } {
    return 0
  }
  set outputs [cell_outputs $inst]
  if { [llength $outputs] == 0 } {
    return 0
  }
  foreach term $outputs {
    if { [net_has_load [$term getNet]] } {
      return 0
    }
  }
  return 1
}

# Removes every combinational cell without a load, and then each cell that
# fed only cells so removed, until none is left. Sequential cells, clock
# gates and macros stay; a flop without a load is an error for the caller.
proc sweep_unloaded { block } {
  set removed {}
  set candidates {}
  foreach inst [$block getInsts] {
    lappend candidates [$inst getName]
  }
  while { [llength $candidates] > 0 } {
    set next {}
    foreach name $candidates {
      set inst [$block findInst $name]
      if { $inst == "NULL" || ![cell_without_load $inst] } {
        continue
      }
      set master [$inst getMaster]
      if { [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]] } {
        continue
      }
      dict incr removed [$master getName]
      set nets {}
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if { $net != "NULL" && ![$net isSpecial] } {
          lappend nets $net
        }
      }
      odb::dbInst_destroy $inst
      foreach net [lsort -unique $nets] {
        if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
          odb::dbNet_destroy $net
          continue
        }
        foreach term [$net getITerms] {
          if { [$term isOutputSignal] } {
            lappend next [[$term getInst] getName]
          }
        }
      }
    }
    set candidates [lsort -unique $next]
  }
  return $removed
}
