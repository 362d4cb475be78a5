# Floorplan and scan rules on the placed database

source [file dirname [info script]]/../flow/clock_source.tcl
source [file dirname [info script]]/../flow/regions.tcl

set failures 0
proc fail { message } {
  global failures
  incr failures
  puts "FAIL $message"
}

proc microns { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Utilization at the floorplan
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
set floorplan [[$floorplan_db getChip] getBlock]
set dbu [$floorplan getDbUnitsPerMicron]
set used 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set used [expr { $used + double([$master getWidth]) * [$master getHeight] }]
}
set core [$floorplan getCoreArea]
set utilization [expr { 100.0 * $used / ([$core dx] * double([$core dy])) }]
puts [format "Floorplan utilization %.1f%%" $utilization]
if { abs($utilization - 48.0) > 1.5 } {
  fail [format "utilization at the floorplan is %.1f%%, not near 48%%" $utilization]
}
set aspect [expr { [$core dx] / double([$core dy]) }]
if { abs($aspect - 2.0) > 0.01 } {
  fail [format "core aspect ratio is %.3f, not 2" $aspect]
}

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set halo [expr { round($::env(MACRO_HALO) * $dbu) }]
set core_width [$core dx]
set core_height [$core dy]
set middle_y [expr { ([$core yMin] + [$core yMax]) / 2 }]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Macros
set fifos {}
set captures {}
set coefficients {}
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lappend macros $inst
  switch [[$inst getMaster] getName] {
    fakeregfile_64x64 { lappend fifos $inst }
    fakeram7_256x32 { lappend captures $inst }
    fakeram_256x64 { lappend coefficients $inst }
    default { fail "unexpected macro [$inst getName]" }
  }
}
if { [llength $fifos] != 2 || [llength $captures] != 6 || [llength $coefficients] != 1 } {
  fail "macro count: [llength $fifos] FIFO, [llength $captures] capture, [llength $coefficients] coefficient"
}

# Side of a macro that its pins face, after orientation
proc pin_side { inst } {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    set pin_box [$iterm getBBox]
    set sum [expr { $sum + [$pin_box xCenter] }]
    incr count
  }
  return [expr { $sum / $count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east" }]
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![$inst isFixed] } {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro $name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other != $inst && [$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] &&
         [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin] } {
      fail "macro $name overlaps [$other getName]"
    }
  }
  if { [$box xMax] > [$core xMin] + 0.3 * $core_width && [$box xMin] < [$core xMin] + 0.7 * $core_width && [$box yMin] < $middle_y } {
    fail "macro $name stands in the middle of the south half"
  }
}

foreach fifo $fifos {
  set name [$fifo getName]
  set box [$fifo getBBox]
  set clock [clock_source [$fifo findITerm wclk]]
  if { [$box xMin] != [$core xMin] } {
    fail "FIFO $name is not at the west edge of the core"
  }
  if { ($clock == "adc_clk_a" && [$box yMin] < $middle_y) || ($clock == "adc_clk_b" && [$box yMax] > $middle_y) } {
    fail "FIFO $name ($clock) is in the wrong half"
  }
  if { [$fifo getOrient] != "MY" || [pin_side $fifo] != "east" } {
    fail "FIFO $name is [$fifo getOrient] and faces [pin_side $fifo], not east"
  }
}

set north_row [lsort -command {apply {{a b} {expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] }}}} [concat $captures $coefficients]]
set index 0
foreach inst $north_row {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$core yMax] - [$box yMax] > $row_height } {
    fail "macro $name is not at the north edge of the core"
  }
  if { $index == 0 && [microns [expr { [$box xMin] - [$core xMin] }]] < 30.0 } {
    fail "the north row starts less than 30 um from the west edge"
  }
  if { $inst in $coefficients } {
    set expected [list MY east]
    if { $index != [llength $north_row] - 1 } {
      fail "coefficient macro $name is not at the east end of the north row"
    }
  } elseif { $index % 2 == 0 } {
    set expected [list MY east]
  } else {
    set expected [list R0 west]
  }
  if { [list [$inst getOrient] [pin_side $inst]] != $expected } {
    fail "macro $name is [$inst getOrient] and faces [pin_side $inst], not [lindex $expected 1]"
  }
  incr index
}

# Pin channels between capture pairs
set soft {}
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    lappend soft [$blockage getBBox]
  }
}
foreach {west east} [lrange $north_row 0 5] {
  set gap [microns [expr { [[$east getBBox] xMin] - [[$west getBBox] xMax] }]]
  if { $gap < 8.0 || $gap > 12.0 } {
    fail [format "pin channel between [$west getName] and [$east getName] is %.2f um" $gap]
  }
  set covered 0
  foreach box $soft {
    if { [$box xMin] <= [[$west getBBox] xMax] && [$box xMax] >= [[$east getBBox] xMin] } {
      set covered 1
    }
  }
  if { !$covered } {
    fail "no soft blockage covers the channel between [$west getName] and [$east getName]"
  }
}

# Halos
# Cells sit only on rows, and legal placement is checked where it is made, so
# no row may reach into a halo.
foreach macro $macros {
  set outer [$macro getBBox]
  set rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMax] > [$outer xMin] - $halo && [$box xMin] < [$outer xMax] + $halo &&
         [$box yMax] > [$outer yMin] - $halo && [$box yMin] < [$outer yMax] + $halo } {
      incr rows
    }
  }
  if { $rows > 0 } {
    fail "$rows rows reach into the halo of [$macro getName]"
  }
}

# Pins
set fifo_spans {}
foreach fifo $fifos {
  lappend fifo_spans [list [expr { [[$fifo getBBox] yMin] - $halo }] [expr { [[$fifo getBBox] yMax] + $halo }]]
}
set lane_y {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  set pins [$bterm getBPins]
  if { [llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED} } {
    fail "port $name is not placed"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  set x [$box xCenter]
  set y [$box yCenter]
  set edge [expr {
    [$box xMin] == [$die xMin] ? "west" :
    [$box xMax] == [$die xMax] ? "east" :
    [$box yMin] == [$die yMin] ? "south" :
    [$box yMax] == [$die yMax] ? "north" : "inside" }]

  if { [regexp {^adc_} $name] } {
    set wanted west
  } elseif { [regexp {^out_} $name] } {
    set wanted east
  } elseif { [regexp {^(p|acq_run)} $name] } {
    set wanted north
  } else {
    set wanted south
  }
  if { $edge != $wanted } {
    fail "port $name is on the $edge edge, not $wanted"
    continue
  }

  switch $edge {
    west {
      set allowed M4
      foreach span $fifo_spans {
        if { $y >= [lindex $span 0] && $y <= [lindex $span 1] } {
          set allowed M6
        }
      }
    }
    east { set allowed M4 }
    default { set allowed M5 }
  }
  if { $layer != $allowed } {
    fail "port $name is on $layer, not $allowed"
  }

  if { $name == "core_clk" && abs($x - ([$die xMin] + [$die xMax]) / 2.0) > 0.05 * [$die dx] } {
    fail "core_clk is not at the middle of the south edge"
  }
  if { [regexp {^out_data\[([0-9]+)\]$} $name -> bit] } {
    dict lappend lane_y [expr { $bit / 12 }] $y
  }
}
for { set lane 1 } { $lane < 8 } { incr lane } {
  if { [tcl::mathfunc::min {*}[dict get $lane_y [expr { $lane - 1 }]]] <= [tcl::mathfunc::max {*}[dict get $lane_y $lane]] } {
    fail "out_data lane [expr { $lane - 1 }] is not north of lane $lane"
  }
}

# Routing layers
# Signals and clocks route on M1 to M7, and the supply pins are the M7 straps.
set tech [[ord::get_db] getTech]
foreach setting {SIGNAL_LAYERS CLOCK_LAYERS} {
  lassign [split $::env($setting) -] bottom top
  set bottom_level [[$tech findLayer $bottom] getRoutingLevel]
  set top_level [[$tech findLayer $top] getRoutingLevel]
  if { $bottom_level < 1 || $top_level > 7 || $bottom_level > $top_level } {
    fail "$setting $::env($setting) is outside M1 to M7"
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      set supply [expr { [[$bterm getNet] getSigType] in {POWER GROUND} }]
      if { !$supply && $level > 7 } {
        fail "port [$bterm getName] has a pin above M7"
      }
      if { $supply && [[$box getTechLayer] getName] != "M7" } {
        fail "supply port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}

# Supply connections
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net == "NULL" || ![$net isSpecial] || [llength [$net getBTerms]] == 0 } {
    fail "supply net $net_name is missing, not special or without pins"
  }
}
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr { $type == "POWER" ? "VDD" : "VSS" }]
    if { $net == "NULL" || [$net getName] != $wanted } {
      incr open_supplies
      if { $open_supplies <= 5 } {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
      }
    }
  }
}
if { $open_supplies > 5 } {
  fail "$open_supplies supply pins are unconnected in all"
}

# Scan chains
# Port that drives a net, through buffers
proc source_port { net } {
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver [$term getInst]
      }
    }
    if { $driver == "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]] } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# An AND whose other input is test_mode passes a chain in test mode
proc test_mode_gate { inst iterm } {
  if { ![string match AND2* [[$inst getMaster] getName]] } {
    return 0
  }
  foreach term [$inst getITerms] {
    if { [$term isInputSignal] && $term != $iterm && [source_port [$term getNet]] == "test_mode" } {
      return 1
    }
  }
  return 0
}

# Loads of a net, through buffers, inverters and test_mode gates, as
# {port NAME} or {pin INSTANCE PIN}
proc loads_through_buffers { net } {
  set loads {}
  if { $net == "NULL" } {
    return $loads
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" } {
      lappend loads [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [test_mode_gate $inst $iterm] } {
      foreach term [$inst getITerms] {
        if { [$term isOutputSignal] } {
          lappend loads {*}[loads_through_buffers [$term getNet]]
        }
      }
    } else {
      lappend loads [list pin $inst [[$iterm getMTerm] getName]]
    }
  }
  return $loads
}

proc driving_flop { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    set driver ""
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver [$term getInst]
      }
    }
    if { $driver == "" } {
      return ""
    }
    set master_name [[$driver getMaster] getName]
    if { [regexp {^(DFF|SDF)} $master_name] } {
      return $driver
    }
    if { ![regexp {^(BUF|INV|HB)} $master_name] } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match SDF* $master_name] } {
    dict set scan_flops $inst 0
  } elseif { [regexp {^DFF} $master_name] && ![string match DFFASRHQN* $master_name] } {
    fail "flop [$inst getName] ($master_name) is not a scan flop"
  }
}

proc clock_of { inst } {
  return [clock_source [$inst findITerm CLK]]
}

# A synchronizer stage samples another clock's flop, or such a first stage
proc sync_stage { inst } {
  set source [driving_flop [$inst findITerm D]]
  if { $source == "" } {
    return 0
  }
  if { [clock_of $source] != [clock_of $inst] } {
    return 1
  }
  set before [driving_flop [$source findITerm D]]
  if { $before != "" && [clock_of $before] != [clock_of $source] } {
    return 2
  }
  return 0
}

set chain_clocks {adc_clk_a adc_clk_b pclk}
set chain 0
while { [set scan_in [$block findBTerm "scan_in\[$chain\]"]] != "NULL" } {
  set members {}
  set net [$scan_in getNet]
  set end ""
  while { 1 } {
    set loads [loads_through_buffers $net]
    set next {}
    foreach load $loads {
      lassign $load kind object pin
      if { $kind == "port" && $object == "scan_out\[$chain\]" } {
        set end $object
      } elseif { $kind == "pin" && $pin == "SI" } {
        lappend next $object
      }
    }
    if { $end != "" || [llength $next] != 1 } {
      break
    }
    set inst [lindex $next 0]
    if { ![dict exists $scan_flops $inst] || [dict get $scan_flops $inst] } {
      fail "chain $chain reaches [$inst getName] twice or through a flop that is not a scan flop"
      break
    }
    dict set scan_flops $inst 1
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
  }
  if { $end == "" } {
    fail "chain $chain does not reach scan_out\[$chain\] ([llength $members] flops traced)"
    incr chain
    continue
  }

  # scan_out must hold still in functional use
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set gated 0
  while { $out_net != "NULL" } {
    set driver ""
    foreach term [$out_net getITerms] {
      if { [$term isOutputSignal] } {
        set driver [$term getInst]
      }
    }
    if { $driver == "" } {
      break
    }
    if { [regexp {^(BUF|HB)} [[$driver getMaster] getName]] } {
      set out_net [[$driver findITerm A] getNet]
      continue
    }
    set gated [test_mode_gate $driver ""]
    break
  }
  if { !$gated } {
    fail "scan_out\[$chain\] is not gated by test_mode"
  }

  set clocks [lsort -unique [lmap inst $members { clock_of $inst }]]
  set wanted [expr { $chain < 3 ? [lindex $chain_clocks $chain] : "core_clk" }]
  if { $clocks != $wanted } {
    fail "chain $chain holds flops of [join $clocks {, }], not $wanted alone"
  }
  if { [llength $members] > 500 } {
    fail "chain $chain holds [llength $members] flops"
  }

  # core_clk chains by clock region: one region, or one of the joined pairs
  # in its order, crossing once
  set regions {}
  if { $wanted == "core_clk" } {
    foreach inst $members {
      set region [clock_region [$inst findITerm CLK]]
      if { $region == "" } {
        fail "chain $chain: [$inst getName] sits behind no region gate"
        break
      }
      if { [lindex $regions end] != $region } {
        lappend regions $region
      }
    }
    if { [llength $regions] > 1 && $regions ni [joined_regions] } {
      fail "chain $chain runs through regions [join $regions { into }], not one region or a joined pair in order"
    }
  }
  foreach position {0 end} {
    set inst [lindex $members $position]
    if { [sync_stage $inst] } {
      fail "chain $chain [expr { $position == 0 ? "starts" : "ends" }] on synchronizer stage [$inst getName]"
    }
  }
  for { set position 0 } { $position < [llength $members] - 1 } { incr position } {
    set inst [lindex $members $position]
    if { [sync_stage $inst] != 1 } {
      continue
    }
    set following [lindex $members [expr { $position + 1 }]]
    foreach load [loads_through_buffers [[$inst findITerm QN] getNet]] {
      lassign $load kind object
      if { $kind == "port" || $object != $following } {
        fail "synchronizer stage [$inst getName] feeds more than the next flop in chain $chain"
        break
      }
    }
  }
  puts "Chain $chain: $clocks, [llength $members] flops[expr { [llength $regions] ? ", [join $regions { into }]" : "" }]"
  incr chain
}
set unchained [llength [lmap {inst on} $scan_flops { if { $on } continue; set inst }]]
if { $chain == 0 || $unchained > 0 } {
  fail "$chain chains, and $unchained scan flops on none"
}

if { $failures > 0 } {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: every rule holds"
