# Floorplan of tical

source [file dirname [info script]]/clock_source.tcl

read_db $::env(BUILD_DIR)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
# The outline is fixed figures, derived from the frozen RTL's netlist once
# synthesis sweeps the cells without a load: 6,109.5 um2 of cells and
# 3,277.1 um2 of macros at 48% want 19,555.5 um2, and the nearest 2:1 core
# in whole rows and sites is 366 rows by 3,660 sites, 197.640 x 98.820 um,
# at 48.06%. (Release 1.0's 367 rows, 198.180 x 99.090 um, held the unswept
# netlist at 48.00% and the swept one at 47.82%, outside half a row.)
set row_height 0.27
set site_width 0.054
set core_width 197.640
set core_height 98.820
set margin 1.08
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
puts [format "Cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts [format "Core %.3f x %.3f um, utilization %.1f%%" $core_width $core_height \
  [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set core_right [expr { [$core xMax] / double($dbu) }]
set core_top [expr { [$core yMax] / double($dbu) }]
set core_middle_y [expr { ($core_bottom + $core_top) / 2 }]

# Macros
# Every macro has its pins on its west edge. The FIFOs stand at the west edge,
# mirrored so that their pins face east into the logic. Along the north edge
# each capture pair is mirrored to face a shared pin channel, and the
# coefficient macro faces east towards the control logic.
set halo $::env(MACRO_HALO)
set fifos {}
set captures {}
set coefficients {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_64x64 { lappend fifos $inst }
    fakeram7_256x32 { lappend captures $inst }
    fakeram_256x64 { lappend coefficients $inst }
  }
}
if { [llength $fifos] != 2 || [llength $captures] != 6 || [llength $coefficients] != 1 } {
  utl::error FLW 1 "Expected 2 FIFO, 6 capture and 1 coefficient macros"
}

foreach fifo $fifos {
  set clock [clock_source [$fifo findITerm wclk]]
  set height [expr { [[$fifo getMaster] getHeight] / double($dbu) }]
  switch $clock {
    adc_clk_a { set center [expr { $core_bottom + 0.75 * $core_height }] }
    adc_clk_b { set center [expr { $core_bottom + 0.25 * $core_height }] }
    default { utl::error FLW 2 "FIFO [$fifo getName] writes on '$clock'" }
  }
  set bottom [expr { round(($center - $height / 2) / $row_height) * $row_height }]
  place_macro -macro_name [$fifo getName] -location [list $core_left $bottom] -orientation MY
}

set channel 10.0
set capture_height [expr { [[[lindex $captures 0] getMaster] getHeight] / double($dbu) }]
# place_macro puts the pins on the M4 tracks, so the row is kept a track step
# clear of the core's top edge.
set row_bottom [expr { floor(($core_top - $capture_height) / 0.048) * 0.048 }]
set x [expr { $core_left + 40.0 }]
set index 0
set names {}
foreach inst $captures {
  dict set names [$inst getName] $inst
}
foreach name [lsort -dictionary [dict keys $names]] {
  set inst [dict get $names $name]
  set width [expr { [[$inst getMaster] getWidth] / double($dbu) }]
  if { $index % 2 == 0 } {
    place_macro -macro_name [$inst getName] -location [list $x $row_bottom] -orientation MY
    set x [expr { $x + $width + $channel }]
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $row_bottom] -orientation R0
    set x [expr { $x + $width + 2 * $halo }]
  }
  incr index
}
set coefficient [lindex $coefficients 0]
place_macro -macro_name [$coefficient getName] -location [list $x $row_bottom] -orientation MY

foreach inst [concat $fifos $captures $coefficients] {
  $inst setPlacementStatus FIRM
}

# Soft blockages over the capture pin channels
set sorted [lsort -command {apply {{a b} {expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] }}}} $captures]
foreach {west east} $sorted {
  set blockage [odb::dbBlockage_create $block [[$west getBBox] xMax] [[$west getBBox] yMin] \
    [[$east getBBox] xMin] [[$east getBBox] yMax]]
  $blockage setSoft
}

# Rows, taps and end caps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Region clock gates
# The six gates stand in two columns just north of the core_clk pin and are
# fixed there, so that each one is a short trunk away from the pin.
set pin_x [expr { round(($die_width / 2) / $site_width) * $site_width }]
set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}
if { [llength $gates] != 6 } {
  utl::error FLW 3 "Expected 6 region clock gates, found [llength $gates]"
}
set taps {}
foreach inst [$block getInsts] {
  if { [string match TAPCELL* [[$inst getMaster] getName]] } {
    lappend taps [$inst getBBox]
  }
}
set slots {}
for { set row 1 } { $row <= 3 } { incr row } {
  foreach side {-1 1} {
    lappend slots [list $side [expr { $core_bottom + $row * $row_height }]]
  }
}
set names {}
foreach gate $gates {
  dict set names [$gate getName] $gate
}
foreach name [lsort -dictionary [dict keys $names]] slot $slots {
  set gate [dict get $names $name]
  lassign $slot side y
  set width [expr { [[$gate getMaster] getWidth] / double($dbu) }]
  set x [expr { $side < 0 ? $pin_x - 0.54 - $width : $pin_x + 0.54 }]
  # step outwards past any tap cell in the way
  set clear 0
  while { !$clear } {
    set x [expr { round($x / $site_width) * $site_width }]
    set x1 [expr { round($x * $dbu) }]
    set y1 [expr { round($y * $dbu) }]
    set x2 [expr { $x1 + [[$gate getMaster] getWidth] }]
    set clear 1
    foreach box $taps {
      if { [$box yMin] == $y1 && [$box xMin] < $x2 && [$box xMax] > $x1 } {
        set clear 0
        set x [expr { $x + $side * 0.54 }]
        break
      }
    }
  }
  foreach row [$block getRows] {
    if { [lindex [$row getOrigin] 1] == $y1 } {
      $gate setOrient [$row getOrient]
      break
    }
  }
  $gate setLocation $x1 $y1
  $gate setPlacementStatus FIRM
}

# Pins
# West and east pins use the horizontal layers and north and south pins M5.
# The FIFOs block M1 to M4, so a west pin in front of one goes on M6.
set fifo_spans {}
foreach fifo $fifos {
  set box [$fifo getBBox]
  lappend fifo_spans [list [expr { [$box yMin] / double($dbu) - $halo }] [expr { [$box yMax] / double($dbu) + $halo }]]
}

proc track_near { layer_name coordinate horizontal } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  set tracks [expr { $horizontal ? [$grid getGridY] : [$grid getGridX] }]
  set target [expr { round($coordinate * $dbu) }]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if { abs($track - $target) < abs($best - $target) } {
      set best $track
    }
  }
  return [expr { $best / double($dbu) }]
}

# Spreads pins evenly from one coordinate to another along an edge
proc place_pin_row { names edge from to {m6_spans {}} } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set step [expr { ($to - $from) / double([llength $names]) }]
  set position [expr { $from + $step / 2 }]
  foreach name $names {
    if { [$block findBTerm $name] == "NULL" } {
      utl::error FLW 4 "No port $name"
    }
    if { $edge == "west" || $edge == "east" } {
      set layer M4
      foreach span $m6_spans {
        if { $position >= [lindex $span 0] && $position <= [lindex $span 1] } {
          set layer M6
        }
      }
      set y [track_near $layer $position 1]
      set x [expr { $edge == "west" ? [$die xMin] / double($dbu) + 0.1 : [$die xMax] / double($dbu) - 0.1 }]
      set size [list 0.2 [expr { $layer == "M6" ? 0.032 : 0.024 }]]
    } else {
      set layer M5
      set x [track_near $layer $position 0]
      set y [expr { $edge == "south" ? [$die yMin] / double($dbu) + 0.1 : [$die yMax] / double($dbu) - 0.1 }]
      set size {0.024 0.2}
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
    set position [expr { $position + $step }]
  }
}

proc bus { name first last } {
  set names {}
  for { set bit $first } { $bit <= $last } { incr bit } {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# ADC half-banks, lane 0 of each at the north
foreach bank {a b} top [list $core_top $core_middle_y] bottom [list $core_middle_y $core_bottom] {
  set names [concat [bus adc_${bank}_data 0 23] adc_${bank}_frame adc_clk_${bank} [bus adc_${bank}_data 24 47]]
  place_pin_row $names west [expr { $top - 1.0 }] [expr { $bottom + 1.0 }] $fifo_spans
}

# Corrected output, lane 0 at the north
set names [concat [bus out_data 0 47] out_valid [bus out_data 48 95]]
place_pin_row $names east [expr { $core_top }] [expr { $core_bottom }]

# APB and run control beside the coefficient macro
set names [concat pclk presetn acq_run psel penable pwrite [bus paddr 0 11] [bus pwdata 0 31] \
  [bus prdata 0 31] pready pslverr]
set east_of_macros [expr { [[$coefficient getBBox] xMax] / double($dbu) + $halo }]
place_pin_row $names north $east_of_macros [expr { $core_right - 1.0 }]

# Clock, reset and test at the south
set scan_count 0
while { [$block findBTerm "scan_in\[$scan_count\]"] != "NULL" } {
  incr scan_count
}
set names {}
for { set chain 0 } { $chain < $scan_count } { incr chain } {
  lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_pin_row $names south [expr { $core_left + 0.1 * $core_width }] [expr { $core_left + 0.4 * $core_width }]
place_pin_row core_clk south [expr { $pin_x - 0.5 }] [expr { $pin_x + 0.5 }]
place_pin_row {test_mode scan_en rst_n} south [expr { $core_left + 0.58 * $core_width }] \
  [expr { $core_left + 0.66 * $core_width }]

foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0 } {
    utl::error FLW 5 "Port [$bterm getName] has no place"
  }
}

# Power grid
# M1 and M2 follow the rows, M5 and M6 carry the supply across the core and
# over the macros, and the M7 straps are the block's supply pins. The M6 to M7
# vias get a wider cut pitch because pdngen's default array breaks the V6
# spacing rule of the kit's deck.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

define_pdn_grid -name macros -voltage_domains CORE -macro -halo [list $halo $halo $halo $halo] \
  -cells {fakeregfile_64x64 fakeram_256x64 fakeram7_256x32}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

write_db $::env(BUILD_DIR)/2_floorplan.odb
