# ECO detailed routing in the scratch database of held_route.py
#
# In that database only the nets to be routed are plain nets; every other
# net holds its wire as special wires, which the router can neither rip up
# nor move. The router runs ECO_ROUTE_ITERATIONS iterations. Where it stops
# on a pin without an access point (DRT-1231), or leaves violations that
# name a held net, those held nets are printed as "Retry net:" lines and the
# script ends with status 3, so that the make loop routes them too in the
# next attempt. Violations between routed nets alone, or ones that name no
# held net, end it with status 1.

source flow/stage_reports.tcl

read_db $::env(ECO_BUILD)/2_route_scratch.odb
set block [ord::get_db_block]
# The changed start nets' guides may reach M7, so the router takes the
# release's layers. The new nets' guides, from the insertion stage, stay on
# M2 to M6.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(TREE_LAYERS)
set reports $::env(ECO_REPORTS)

proc retry { names } {
  foreach name [lsort -unique $names] {
    puts "Retry net: $name"
  }
  exit 3
}

proc held_net_of_pin { pin } {
  global block
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr { $split - 1 }]]]
  if { $inst == "NULL" } {
    return ""
  }
  set term [$inst findITerm [string range $pin [expr { $split + 1 }] end]]
  if { $term == "NULL" || [$term getNet] == "NULL" } {
    return ""
  }
  return [[$term getNet] getName]
}

set drc_report $reports/2_route_drc.rpt
file delete -force $drc_report
if { [catch { detailed_route -output_drc $drc_report -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1 } message] } {
  puts "Detailed route stopped: $message"
  if { [regexp {Pin (\S+) does not have access point} $message -> pin] } {
    set name [held_net_of_pin $pin]
    if { $name != "" } {
      retry [list $name]
    }
  }
  utl::error FLW 120 "Detailed route failed, and no held net could be read from: $message"
}

# Violations: the held nets that they name
if { ![file exists $drc_report] } {
  utl::error FLW 123 "No router report $drc_report"
}
set channel [open $drc_report]
set text [read $channel]
close $channel
set violations [llength [regexp -all -inline -line {^\s*violation type} $text]]
if { $violations > 0 } {
  set names {}
  foreach line [split $text \n] {
    if { ![regexp {^\s*srcs:(.*)$} $line -> sources] } {
      continue
    }
    foreach source [split [string trim $sources]] {
      set name ""
      if { [regexp {^net:(.+)$} $source -> net_name] } {
        set name $net_name
      } elseif { [regexp {^iterm:(.+)$} $source -> pin] } {
        set name [held_net_of_pin $pin]
      }
      if { $name == "" } {
        continue
      }
      set net [$block findNet $name]
      if { $net != "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
        lappend names $name
      }
    }
  }
  puts "ECO route: $violations violations after $::env(ECO_ROUTE_ITERATIONS) iterations, naming [llength [lsort -unique $names]] held nets"
  if { [llength $names] > 0 } {
    retry $names
  }
  utl::error FLW 124 "The router left $violations violations that name no held net, listed in $drc_report"
}
write_db $::env(ECO_BUILD)/2_route_scratch_routed.odb
check_route $drc_report
