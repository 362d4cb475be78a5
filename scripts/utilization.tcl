# Core utilization of the floorplan against the starting utilization

set database $::env(DATABASE)
set target 48.0

if { ![file exists $database] } {
  puts "UTILIZATION FAIL: $database not found"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Taps, fillers and decaps only occupy room that the outline leaves, so they
# are listed but not counted against the target.
set areas {cells 0.0 macros 0.0 taps 0.0 fill 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set kind macros
  } elseif { [$master getType] in {CORE_WELLTAP ENDCAP} || [string match TAPCELL* [$master getName]] } {
    set kind taps
  } elseif { [$master getType] == "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]] } {
    set kind fill
  } else {
    set kind cells
  }
  dict set areas $kind [expr { [dict get $areas $kind] + $area }]
}

set core [$block getCoreArea]
set core_width [expr { [$core dx] / double($dbu) }]
set core_height [expr { [$core dy] / double($dbu) }]
set core_area [expr { $core_width * $core_height }]
if { $core_area <= 0 } {
  puts "UTILIZATION FAIL: $database has no core area"
  exit 1
}
set rows [$block getRows]
if { [llength $rows] == 0 } {
  puts "UTILIZATION FAIL: $database has no rows"
  exit 1
}
set row_height [expr { [[[lindex $rows 0] getSite] getHeight] / double($dbu) }]

puts "database $database"
puts [format "core_um %.3f x %.3f" $core_width $core_height]
puts [format "core_area_um2 %.1f" $core_area]
dict for {kind area} $areas {
  puts [format "%s_area_um2 %.1f" $kind $area]
}
puts [format "utilization_with_taps_pct %.2f" \
  [expr { 100.0 * ([dict get $areas cells] + [dict get $areas macros] + [dict get $areas taps]) / $core_area }]]

# The outline is twice as wide as tall and whole rows high, so half a row
# of height is the closest it can come to the target.
set tolerance [expr { $target * (pow(($core_height + $row_height / 2) / $core_height, 2) - 1) }]
set utilization [expr { 100.0 * ([dict get $areas cells] + [dict get $areas macros]) / $core_area }]
set result [expr { abs($utilization - $target) <= $tolerance ? "PASS" : "FAIL" }]
puts [format "utilization_pct %.2f target %.0f tolerance %.2f %s" $utilization $target $tolerance $result]
puts "UTILIZATION $result"
exit [expr { $result == "PASS" ? 0 : 1 }]
