# ECO routing: the nets whose pins changed, and those that the router names

source flow/stage_reports.tcl

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_BUILD)/1_insert.odb
set ::clock_tree_built 1
source flow/read_constraints.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
# The start nets' guides reach M7, so the router takes the release's layers.
# The new nets' guides, from the insertion stage, stay on M2 to M6.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(TREE_LAYERS)
set block [ord::get_db_block]
set reports $::env(ECO_REPORTS)

# Nets to route
# The insertion stage lists the nets whose pins changed. A net that the
# router stopped on in an earlier attempt (DRT-1231, a pin without an access
# point while the net kept its wire) is in the retry list.
proc read_names { path } {
  if { ![file exists $path] } {
    return {}
  }
  set file [open $path]
  set names [split [string trim [read $file]] \n]
  close $file
  return [lsearch -all -inline -not -exact $names {}]
}

set changed [read_names $reports/eco_nets.txt]
set retry [read_names $reports/eco_retry_nets.txt]
set rerouted 0
foreach name [lsort -unique [concat $changed $retry]] {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    continue
  }
  incr rerouted
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO route: [llength $changed] nets with changed pins, [llength $retry] from earlier attempts, $rerouted rerouted"

set drc_report $reports/2_route_drc.rpt
if { [catch { detailed_route -output_drc $drc_report -verbose 1 } message] } {
  puts "Detailed route stopped: $message"
  set names {}
  if { [regexp {DRT-1231} $message] || [regexp {access point} $message] } {
    if { [regexp {net ([^ ]+?)\.?$} $message -> name] } {
      lappend names $name
    } elseif { [regexp {([^ ]+)/([^ /]+) } $message -> inst_name pin_name] } {
      set inst [$block findInst $inst_name]
      if { $inst != "NULL" && [$inst findITerm $pin_name] != "NULL" } {
        lappend names [[[$inst findITerm $pin_name] getNet] getName]
      }
    }
  }
  if { [llength $names] == 0 } {
    utl::error FLW 120 "Detailed route failed, and no net could be read from: $message"
  }
  set file [open $reports/eco_retry_nets.txt a]
  puts $file [join $names \n]
  close $file
  puts "ECO route: retry with the wires of [join $names {, }] taken out"
  exit 3
}
write_db $::env(ECO_BUILD)/2_route.odb
check_route $drc_report

# Timing with extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ECO_BUILD)/2_route.spef
foreach scene {slow fast} {
  read_spef -corner $scene $::env(ECO_BUILD)/2_route.spef
}
timing_report $reports/2_route.rpt "After the ECO route, extracted parasitics"
clock_report $reports/2_clock_tree.rpt "Clock tree after the ECO route, extracted parasitics, slow corner"
puts [format "ECO route: worst setup slack %.1f ps, worst hold slack %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

set file [open $reports/eco_rerouted.txt w]
puts $file $rerouted
close $file
