# Copy of a routed database with region gate R3 moved to a far corner of the core

# The router would take most of an hour over the whole block, so the two
# clock nets of the moved gate get plain L-shaped wires instead, one from the
# driver pin to each load pin, across on M6 and up or down on M5 with via
# stacks at both ends. Extraction only needs the shapes and their pins, not a
# clean layout.
#
# The wire to the moved gate itself takes a detour on thin metal: across on
# M2 to the far side of the core, up or down on M3, and back on M2 to the
# gate. On the release 1.1 layout the plain L on M6 and M5 raised the gate's
# latency only from 31.4 to 62.8 ps, and an L on M2 and M3 to 95.9 ps, both
# inside the 120 ps limit that the case must break.

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# To the farther of the two north corners of the core, about 200 um away
# from the cluster at the middle of the south edge.
set gate [$block findInst gate_r3/icg]
lassign [$gate getLocation] x y
set width [[$gate getMaster] getWidth]
set north [expr { [$core yMax] - 2 * $row_height }]
set west [$core xMin]
set east [expr { [$core xMax] - $width }]
set new_x [expr { $x - $west > $east - $x ? $west : $east }]
remove_fillers
set status [$gate getPlacementStatus]
$gate setPlacementStatus PLACED
$gate setLocation $new_x $north

# Every other cell is held where it is, so that legalizing moves the gate
# alone and no routed net loses its pins.
set held {}
foreach inst [$block getInsts] {
  if { $inst != $gate && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
$gate setPlacementStatus $status
lassign [$gate getLocation] new_x new_y
puts [format "gate_r3/icg moved %.1f um" [expr { (abs($new_x - $x) + abs($new_y - $y)) / double($dbu) }]]

# A point inside the largest M1 shape of a pin. The average of a pin's shapes
# can fall outside a C-shaped pin, and the extractor then finds no terminal.
proc pin_point { iterm } {
  set best ""
  set best_area -1
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    set area [expr { double([$rect dx]) * [$rect dy] }]
    if { [$layer getName] == "M1" && $area > $best_area } {
      set best [list [expr { ([$rect xMin] + [$rect xMax]) / 2 }] [expr { ([$rect yMin] + [$rect yMax]) / 2 }]]
      set best_area $area
    }
  }
  return $best
}

# Via stacks between the M1 pins and the M6 and M5 wires
proc climb { encoder vias } {
  global tech
  foreach via $vias {
    $encoder addTechVia [$tech findVia $via]
  }
}

# From the driver across on M2 to the core edge away from the gate, up or
# down on M3 to the gate's row, and back across on M2 to the gate's pin
proc detour { encoder driver start_x start_y load end_x end_y } {
  global tech core
  set far_x [expr { $end_x > $start_x ? [$core xMin] : [$core xMax] }]
  $encoder newPath [$tech findLayer M1] ROUTED
  $encoder addPoint $start_x $start_y
  $encoder addITerm $driver
  climb $encoder {VIA12}
  $encoder addPoint $far_x $start_y
  climb $encoder {VIA23}
  $encoder addPoint $far_x $end_y
  climb $encoder {VIA23}
  $encoder addPoint $end_x $end_y
  climb $encoder {VIA12}
  $encoder addITerm $load
  puts [format "detour of %.1f um on M2 and M3" [expr { (abs($far_x - $start_x) + abs($end_y - $start_y) \
    + abs($end_x - $far_x)) / double([[ord::get_db_block] getDbUnitsPerMicron]) }]]
}

proc rewire { net {detour_pin ""} } {
  global tech
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  lassign [pin_point $driver] start_x start_y
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach load $loads {
    lassign [pin_point $load] end_x end_y
    if { $load == $detour_pin } {
      detour $encoder $driver $start_x $start_y $load $end_x $end_y
      continue
    }
    $encoder newPath [$tech findLayer M1] ROUTED
    $encoder addPoint $start_x $start_y
    $encoder addITerm $driver
    climb $encoder {VIA12 VIA23 VIA34 VIA45 VIA56}
    if { $end_x != $start_x } {
      $encoder addPoint $end_x $start_y
    }
    climb $encoder {VIA56}
    if { $end_y != $start_y } {
      $encoder addPoint $end_x $end_y
    }
    climb $encoder {VIA45 VIA34 VIA23 VIA12}
    $encoder addITerm $load
  }
  $encoder end
  puts "[$net getName]: [llength $loads] loads wired again"
}

rewire [[$gate findITerm CLK] getNet] [$gate findITerm CLK]
rewire [[$gate findITerm GCLK] getNet]

write_db $::env(CASE_DB)
