# The detailed router's check of a spliced ECO database, every net a plain
# net (see route_repair.py for why the scratch database's check is not
# enough). Writes the markers to REPAIR_REPORT and prints their count;
# with REPAIR_BASELINE, only those that the start database's report lacks.
#
# The check runs in tiles of REPAIR_TILE um that overlap by REPAIR_OVERLAP
# um: over the whole die at once it was killed for want of memory beside a
# running build (more than 29 GB), and a 20 um tile took 10 s and 2.6 GB.
# A marker that two tiles both find is written once. With REPAIR_BOX (in
# database units) only that box is checked.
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
set dbu [$block getDbUnitsPerMicron]
if { [info exists ::env(REPAIR_BOX)] } {
  set tiles [list $::env(REPAIR_BOX)]
} else {
  set die [$block getDieArea]
  set step [expr { round($::env(REPAIR_TILE) * $dbu) }]
  set overlap [expr { round($::env(REPAIR_OVERLAP) * $dbu) }]
  set tiles {}
  for { set x [$die xMin] } { $x < [$die xMax] } { incr x $step } {
    for { set y [$die yMin] } { $y < [$die yMax] } { incr y $step } {
      lappend tiles [list [expr { max($x - $overlap, [$die xMin]) }] [expr { max($y - $overlap, [$die yMin]) }] \
        [expr { min($x + $step + $overlap, [$die xMax]) }] [expr { min($y + $step + $overlap, [$die yMax]) }]]
    }
  }
}
set seen [dict create]
set markers {}
set index 0
foreach tile $tiles {
  set tile_report $report.tile
  file delete -force $tile_report
  drt::check_drc -output_file $tile_report -box $tile
  if { ![file exists $tile_report] } {
    utl::error FLW 130 "The router's check wrote no report for tile $tile"
  }
  set channel [open $tile_report]
  set text [read $channel]
  close $channel
  file delete -force $tile_report
  # One marker: its "violation type" line and the lines up to the next
  set marker ""
  foreach line [split $text \n] {
    if { [string match "violation type:*" $line] } {
      if { $marker != "" && ![dict exists $seen $marker] } {
        dict set seen $marker 1
        lappend markers $marker
      }
      set marker $line
    } elseif { [string trim $line] != "" } {
      if { $marker == "" } {
        utl::error FLW 131 "Line before any marker in the check of tile $tile: $line"
      }
      append marker \n $line
    }
  }
  if { $marker != "" && ![dict exists $seen $marker] } {
    dict set seen $marker 1
    lappend markers $marker
  }
  incr index
}
# Markers that the start database has too, the same in sources and box,
# are not the ECO's: the check finds some hundreds in the signed-off
# release 1.1 database that sign-off's routing check does not count. The
# rule's name is left out of the comparison, since a change nearby can
# turn such a place's end-of-line marker from one rule to another (run
# eco7: a held net's Lef58EolKeepOut in the start became
# Lef58SpacingEndOfLine at the same box).
proc place_of { marker } {
  return [join [lrange [split $marker \n] 1 end] \n]
}
set old 0
if { [info exists ::env(REPAIR_BASELINE)] } {
  if { ![file exists $::env(REPAIR_BASELINE)] } {
    utl::error FLW 132 "No start database report $::env(REPAIR_BASELINE)"
  }
  set channel [open $::env(REPAIR_BASELINE)]
  set text [read $channel]
  close $channel
  set start [dict create]
  set marker ""
  foreach line [split $text \n] {
    if { [string match "violation type:*" $line] } {
      if { $marker != "" } {
        dict set start [place_of $marker] 1
      }
      set marker $line
    } elseif { [string trim $line] != "" } {
      append marker \n $line
    }
  }
  if { $marker != "" } {
    dict set start [place_of $marker] 1
  }
  set new {}
  foreach marker $markers {
    if { [dict exists $start [place_of $marker]] } {
      incr old
    } else {
      lappend new $marker
    }
  }
  set markers $new
}
set channel [open $report w]
foreach marker $markers {
  puts $channel $marker
}
close $channel
puts "ECO repair check: [llength $markers] markers in [file tail $::env(REPAIR_DB)] ([llength $tiles] tiles, $old more as in the start database)"
