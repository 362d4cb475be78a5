# The detailed router's check of a spliced ECO database, every net a plain
# net (see route_repair.py for why the scratch database's check is not
# enough). Writes the markers to REPAIR_REPORT and prints their count.
#
# The router's guides are taken off in this session only: with guides that
# reach above the routing layers the check stops (DRT-0155). Nothing is
# written back.

read_db $::env(REPAIR_DB)
set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(TREE_LAYERS)
foreach net [$block getNets] {
  $net clearGuides
}
set report $::env(REPAIR_REPORT)
file delete -force $report
drt::check_drc -output_file $report
if { ![file exists $report] } {
  utl::error FLW 130 "The router's check wrote no report $report"
}
set channel [open $report]
set text [read $channel]
close $channel
set markers [llength [regexp -all -inline -line {^violation type:} $text]]
puts "ECO repair check: $markers markers in [file tail $::env(REPAIR_DB)]"
