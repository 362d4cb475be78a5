# Timing ECO on the routed database, release 1.4's flow: repair and placement
#
# flow/eco.tcl up to its detailed route (that script stays as it is, since
# its key is recorded for releases 1.1 to 1.3). The placed database, with
# the wires of the nets to route taken off, is written as 9_eco_placed.odb,
# and lowpower/stage_route.tcl routes it in a session of its own. With
# nothing to repair, the routed database is written as 9_eco.odb at once.

source [file dirname [info script]]/../flow/stage_reports.tcl
file delete -force $::env(BUILD_DIR)/9_eco_placed.odb

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(BUILD_DIR)/8_route.odb
set ::clock_tree_built 1
source [file dirname [info script]]/../flow/read_constraints.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(TREE_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(LAYER_ADJUSTMENT)

foreach scene {slow fast} {
  read_spef -corner $scene $::env(BUILD_DIR)/8_route.spef
}
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "Routed database: worst setup slack %.1f ps, worst hold slack %.1f ps" $setup_slack $hold_slack]

# Clock nets with slow edges
# A leaf buffer that lies far from its flops gives them a slow clock edge once
# the leaf net is routed. In run full1 one leaf buffer of R4 sat some 30 um
# from its 37 flops, which saw 98 ps at SS and 95 ps at TT, over the 60 ps
# that sign-off allows at TT. Such a buffer moves to the middle of its loads.
# A memory's own clock buffer drives one long wire by design and is left.
set block [ord::get_db_block]
set slow_leaves {}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      lappend sinks $iterm
    }
  }
  if { $driver == "" || [llength $sinks] < 2 } {
    continue
  }
  set worst 0
  foreach iterm $sinks {
    set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
    set worst [expr { max($worst, $slew) }]
  }
  if { $worst > $::env(ECO_CLOCK_SLEW) } {
    lappend slow_leaves [list $driver $sinks $worst]
    puts [format "Clock net %s: %d loads, worst slew %.1f ps" [$net getName] [llength $sinks] $worst]
  }
}

# Signal slew
# Sign-off allows 320 ps of slew at SS. The repair at global route keeps the
# kit's limits on estimates, and in run full3 a capture write-data flop's QN,
# which also feeds a scan input across the region, came out at 323 to 325 ps
# on three pins once extracted. Pins over ECO_MAX_SLEW, 20 ps inside the
# sign-off limit, send the database through a round with a slew repair.
set_max_transition $::env(ECO_MAX_SLEW) [current_design]
set slew_violations [sta::max_slew_violation_count]
puts "Pins over $::env(ECO_MAX_SLEW) ps of slew: $slew_violations"

# A routed database that meets timing is passed on unchanged. The flow's
# extraction gave the same worst slacks as sign-off in run full1, so a round
# is run only for a real miss, and it then repairs to the margins.
if { $setup_slack >= 0 && $hold_slack >= 0 && [llength $slow_leaves] == 0 && $slew_violations == 0 } {
  puts "Nothing to repair"
  timing_report $::env(REPORT_DIR)/9_eco.rpt "ECO: nothing to repair, extracted parasitics of the routed database"
  write_db $::env(BUILD_DIR)/9_eco.odb
  file copy -force $::env(BUILD_DIR)/8_route.spef $::env(BUILD_DIR)/9_eco.spef
  exit
}

# Cells before the round
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
global_route -start_incremental
set moved {}
foreach leaf $slow_leaves {
  lassign $leaf driver sinks
  set xs {}
  set ys {}
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  set middle [expr { [llength $xs] / 2 }]
  set x [lindex [lsort -integer $xs] $middle]
  set y [lindex [lsort -integer $ys] $middle]
  set master [$driver getMaster]
  $driver setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $driver setPlacementStatus PLACED
  dict set moved [$driver getName] 1
}
puts "ECO: [dict size $moved] clock leaf buffers moved"
if { $slew_violations > 0 } {
  repair_design -verbose
}
if { $setup_slack < $::env(ECO_SETUP_MARGIN) } {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Only new, resized and moved cells move in legalization.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [lindex [dict get $before $name] 0] != [[$inst getMaster] getName] || [dict exists $moved $name] } {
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

global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/9_eco_congestion.rpt
global_connect

# Nets to route again
# Every net of a new, resized or moved cell loses its wires, and so does
# every net of a cell within 2 um of one. A new cell can block the access
# point of a neighbour's pin, and the router stops on such a pin with
# DRT-1231 when that pin's net keeps its old wire. The router still visits
# the whole die in its first passes, but the other nets keep their wires.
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
puts "ECO: [llength $changed] new, resized or moved cells, [llength $boxes] cells placed anew, [dict size $touched] nets rerouted"

write_db $::env(BUILD_DIR)/9_eco_placed.odb
