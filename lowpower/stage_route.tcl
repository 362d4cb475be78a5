# Detailed route of an ECO stage's placed database, release 1.4's flow
#
# The ECO, hold ECO and clock trim stages of this flow write their placed
# database, with the wires of the nets to route taken off, and this script
# routes it in a session of its own (lowpower/settings.mk, stage_route), so
# that a route that stops on a pin without an access point (DRT-1231) can
# run again without the stage's repair. Each pin named so in an earlier
# attempt is listed in ROUTE_RETRY_PINS, and every signal net of its cell and
# of each cell within 2 um of it then loses its wires too, so that the
# router lays them anew around the pin. Clock nets keep their wires.
#
# ROUTE_IN_DB, ROUTE_OUT_DB, ROUTE_OUT_SPEF: placed database, routed database
#   and its parasitics
# ROUTE_STAGE: report name (9_eco, 9_eco_hold, 9_clock_trim)
# ROUTE_TITLE: the stage in the reports' titles
# ROUTE_CLOCK_REPORT: file name of the clock report
# ROUTE_CHECK_NETS: 1 to check that every net that needs a wire has one

source [file dirname [info script]]/../flow/stage_reports.tcl

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ROUTE_IN_DB)
set ::clock_tree_built 1
source [file dirname [info script]]/../flow/read_constraints.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(TREE_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(LAYER_ADJUSTMENT)

set block [ord::get_db_block]
set reach [expr { 2 * [$block getDbUnitsPerMicron] }]
set pins {}
if { [file exists $::env(ROUTE_RETRY_PINS)] } {
  set channel [open $::env(ROUTE_RETRY_PINS) r]
  foreach line [split [read -nonewline $channel] \n] {
    if { [string trim $line] != "" } {
      lappend pins [string trim $line]
    }
  }
  close $channel
}
set pins [lsort -unique $pins]
set retry {}
foreach pin $pins {
  # The router names the pin as the database names its cell, brackets escaped
  set name [string range $pin 0 [expr { [string last / $pin] - 1 }]]
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 95 "retry pin $pin: no cell $name"
  }
  set box [$inst getBBox]
  set left [expr { [$box xMin] - $reach }]
  set right [expr { [$box xMax] + $reach }]
  set bottom [expr { [$box yMin] - $reach }]
  set top [expr { [$box yMax] + $reach }]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if { [$other_box xMax] > $left && [$other_box xMin] < $right && [$other_box yMax] > $bottom && [$other_box yMin] < $top } {
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if { $net != "NULL" && ![$net isSpecial] && [$net getSigType] == "SIGNAL" } {
          dict set retry [$net getName] $net
        }
      }
    }
  }
}
set taken 0
foreach net [dict values $retry] {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
}
puts "Stage route $::env(ROUTE_STAGE): [llength $pins] pins without an access point in earlier attempts, wires of $taken more nets taken off"

set drc_report $::env(REPORT_DIR)/$::env(ROUTE_STAGE)_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
write_db $::env(ROUTE_OUT_DB)
if { $::env(ROUTE_CHECK_NETS) } {
  source [file dirname [info script]]/routed_nets.tcl
  check_routed_nets $block "the routed database of $::env(ROUTE_TITLE)"
}
check_route $drc_report
check_antennas -report_file $::env(REPORT_DIR)/$::env(ROUTE_STAGE)_antennas.rpt

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ROUTE_OUT_SPEF)
foreach scene {slow fast} {
  read_spef -corner $scene $::env(ROUTE_OUT_SPEF)
}
timing_report $::env(REPORT_DIR)/$::env(ROUTE_STAGE).rpt "After $::env(ROUTE_TITLE), extracted parasitics"
clock_report $::env(REPORT_DIR)/$::env(ROUTE_CLOCK_REPORT) "Clock tree after $::env(ROUTE_TITLE), extracted parasitics, slow corner"
