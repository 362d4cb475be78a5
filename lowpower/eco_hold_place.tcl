# Hold ECO round on the routed database, release 1.4's flow: repair and
# placement
#
# flow/eco_hold.tcl up to its detailed route (that script stays as it is,
# since its key is recorded for releases 1.1 to 1.3). The placed database,
# with the wires of the nets to route taken off, is written as
# 9_eco_hold_placed.odb, and lowpower/stage_route.tcl routes it in a session
# of its own. With nothing to repair, the database is written as
# 9_eco_hold.odb at once.

source [file dirname [info script]]/../flow/stage_reports.tcl
file delete -force $::env(BUILD_DIR)/9_eco_hold_placed.odb

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(BUILD_DIR)/9_eco.odb
set ::clock_tree_built 1
source [file dirname [info script]]/../flow/read_constraints.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(TREE_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(LAYER_ADJUSTMENT)

foreach scene {slow fast} {
  read_spef -corner $scene $::env(BUILD_DIR)/9_eco.spef
}
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "ECO database: worst setup slack %.1f ps, worst hold slack %.1f ps" $setup_slack $hold_slack]

# The round runs whenever hold slack is under the stage's margin, not only on
# a miss, so that the final database keeps its margin at FF.
if { $hold_slack >= $::env(ECO_HOLD_MARGIN) } {
  puts "Nothing to repair: worst hold slack at or over the margin of $::env(ECO_HOLD_MARGIN) ps"
  timing_report $::env(REPORT_DIR)/9_eco_hold.rpt "Hold ECO: nothing to repair, extracted parasitics"
  write_db $::env(BUILD_DIR)/9_eco_hold.odb
  file copy -force $::env(BUILD_DIR)/9_eco.spef $::env(BUILD_DIR)/9_eco_hold.spef
  exit
}

# Cells before the round
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
# The round repairs every endpoint under the margin. In run full1 a moved
# clock leaf of R4 brought the capture write-data flops' clock in earlier, and
# six macro write-data pins came out up to 4 ps short once routed; in probe
# hold1 the same round on run full2's routed database took 31 SRAM pins from
# +1.0 ps to +10.3 ps with 18 buffers.
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [lindex [dict get $before $name] 0] != [[$inst getMaster] getName] } {
    lappend changed $inst
  } elseif { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/9_eco_hold_congestion.rpt
global_connect

# Nets to route again
# Every net of a new, resized or moved cell loses its wires, and so does
# every net of a cell within 2 um of one. A new cell can block the access
# point of a neighbour's pin, and the router stops on such a pin with
# DRT-1231 when that pin's net keeps its old wire.
set reach [expr { 2 * [$block getDbUnitsPerMicron] }]
set boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] == [list [[$inst getMaster] getName] [$inst getLocation]] } {
    continue
  }
  set box [$inst getBBox]
  lappend boxes [list [expr { [$box xMin] - $reach }] [expr { [$box yMin] - $reach }] \
    [expr { [$box xMax] + $reach }] [expr { [$box yMax] + $reach }]]
}
set touched {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  foreach area $boxes {
    lassign $area left bottom right top
    if { [$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top } {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net != "NULL" && ![$net isSpecial] } {
          dict set touched [$net getName] $net
        }
      }
      break
    }
  }
}
foreach net [dict values $touched] {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Hold ECO: [llength $changed] new or resized cells, [llength $boxes] cells placed anew, [dict size $touched] nets rerouted"

write_db $::env(BUILD_DIR)/9_eco_hold_placed.odb
