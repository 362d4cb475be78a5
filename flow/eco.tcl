# Timing ECO on the routed database

source [file dirname [info script]]/timing_report.tcl

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(BUILD_DIR)/8_route.odb
set ::clock_tree_built 1
source [file dirname [info script]]/read_constraints.tcl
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

# A routed database that meets timing is passed on unchanged.
if { $setup_slack >= $::env(ECO_SETUP_MARGIN) && $hold_slack >= $::env(ECO_HOLD_MARGIN) } {
  puts "Nothing to repair"
  timing_report $::env(REPORT_DIR)/9_eco.rpt "ECO: nothing to repair, extracted parasitics of the routed database"
  write_db $::env(BUILD_DIR)/9_eco.odb
  exit
}

# Cells before the round
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
# The resizer works on the extracted parasitics of the nets it leaves alone
# and on global-route estimates of the nets it changes.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Only new and resized cells move in legalization.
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

# Nets of every new, resized or moved cell lose their wires and are routed
# again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] == [list [[$inst getMaster] getName] [$inst getLocation]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $changed] new or resized cells, [dict size $touched] nets rerouted"

global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/9_eco_congestion.rpt
global_connect
detailed_route -output_drc $::env(REPORT_DIR)/9_eco_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORT_DIR)/9_eco_antennas.rpt
write_db $::env(BUILD_DIR)/9_eco.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/9_eco.spef
foreach scene {slow fast} {
  read_spef -corner $scene $::env(BUILD_DIR)/9_eco.spef
}
timing_report $::env(REPORT_DIR)/9_eco.rpt "After the ECO round, extracted parasitics"
clock_report $::env(REPORT_DIR)/9_clock_tree.rpt "Clock tree after the ECO round, extracted parasitics, slow corner"
