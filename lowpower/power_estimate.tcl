# Power estimate of a stage database at TT, with sign-off's activity

foreach lib $::env(TT_LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built [expr { $::env(CLOCK_TREE_BUILT) }]
source [file dirname [info script]]/../flow/read_constraints.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
if { $::clock_tree_built } {
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
}
if { [info exists ::env(SPEF)] && $::env(SPEF) != "" } {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
namespace eval ::so {}
source $::env(ACTIVITY)

# Cells and macros apart
set totals {cells {0 0 0} macros {0 0 0}}
set classes {}
set count {}
foreach inst [get_cells -hierarchical *] {
  set master [[ord::get_db] findMaster [get_property $inst ref_name]]
  if { $master == "NULL" || [get_property $inst is_hierarchical] } {
    continue
  }
  set group [expr { [$master isBlock] ? "macros" : "cells" }]
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage
  if { $group == "cells" } {
    set odb_inst [sta::sta_to_db_inst $inst]
    set class logic
    if { [string match SDF* [$master getName]] } {
      set class flops
    } elseif { [string match ICG* [$master getName]] } {
      set class gates
    } elseif { [string match hold* [$odb_inst getName]] } {
      set class hold
    } else {
      foreach iterm [$odb_inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "CLOCK" } {
          set class clock
        }
      }
    }
    dict incr count $class
    if { ![dict exists $classes $class] } {
      dict set classes $class 0.0
    }
    dict set classes $class [expr { [dict get $classes $class] + $internal + $switching + $leakage }]
  }
  lassign [dict get $totals $group] sum_internal sum_switching sum_leakage
  dict set totals $group [list [expr { $sum_internal + $internal }] [expr { $sum_switching + $switching }] \
    [expr { $sum_leakage + $leakage }]]
}
dict for {group figures} $totals {
  lassign $figures internal switching leakage
  puts [format "POWER %s internal %.3f switching %.3f leakage %.4f total %.3f mW" $group \
    [expr { $internal * 1e3 }] [expr { $switching * 1e3 }] [expr { $leakage * 1e3 }] \
    [expr { ($internal + $switching + $leakage) * 1e3 }]]
}
dict for {class figure} $classes {
  puts [format "CLASS %-6s %6d cells %.3f mW" $class [dict get $count $class] [expr { $figure * 1e3 }]]
}
