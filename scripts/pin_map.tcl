# Pin map of a tical database by edge and layer

proc stop { message } {
  puts "PIN MAP FAIL: $message"
  exit 1
}

if { ![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)] } {
  stop "no database, set DATABASE to an .odb file"
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
if { $block == "NULL" } {
  stop "$::env(DATABASE) holds no block"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc microns { value } {
  global dbu
  return [format %.2f [expr { $value / double($dbu) }]]
}

puts "database $::env(DATABASE)"
puts "die_um [microns [$die dx]] x [microns [$die dy]]"
puts "core_um [microns [$core dx]] x [microns [$core dy]] at [microns [$core xMin]] [microns [$core yMin]]"

# Any signal pin at all
set placed 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    incr placed [llength [$bterm getBPins]]
  }
}
if { $placed == 0 } {
  stop "$::env(DATABASE) has no signal pins"
}

# Signal pins by port, edge and layer
# A position is the pin's centre along its edge, from the south-west corner of
# the die.
set groups [dict create]
set supplies {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    lappend supplies $bterm
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if { [llength $boxes] == 0 } {
    stop "port $name has no pin"
  }
  foreach box $boxes {
    set edges {}
    if { [$box xMin] == [$die xMin] } { lappend edges west }
    if { [$box xMax] == [$die xMax] } { lappend edges east }
    if { [$box yMin] == [$die yMin] } { lappend edges south }
    if { [$box yMax] == [$die yMax] } { lappend edges north }
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set where "([microns $x], [microns $y]) um"
    if { [llength $edges] == 0 } {
      stop "pin $name at $where lies on no edge of the die"
    }
    if { [llength $edges] > 1 } {
      stop "pin $name at $where lies on the corner [join $edges -]"
    }
    set edge [lindex $edges 0]
    set position [expr { $edge in {west east} ? $y : $x }]
    regsub {\[\d+\]$} $name {} port
    dict lappend groups [list $port $edge [[$box getTechLayer] getName]] $position
    incr signal_pins
  }
}

set rows {}
dict for {key positions} $groups {
  lassign $key port edge layer
  set positions [lsort -integer $positions]
  lappend rows [list [lsearch {west north east south} $edge] [lindex $positions 0] $port $edge $layer \
    [llength $positions] [lindex $positions end]]
}
puts [format "%-12s %-6s %-6s %6s %9s %9s" port edge layer count from_um to_um]
foreach row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
  lassign $row order from port edge layer count to
  puts [format "%-12s %-6s %-6s %6d %9s %9s" $port $edge $layer $count [microns $from] [microns $to]]
}

# Supply straps
if { [llength $supplies] == 0 } {
  stop "$::env(DATABASE) has no supply pins"
}
foreach bterm $supplies {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if { [llength $boxes] == 0 } {
    stop "supply [$bterm getName] has no pin"
  }
  set layers [lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]]
  set xs [lsort -integer [lmap box $boxes { expr { ([$box xMin] + [$box xMax]) / 2 } }]]
  set low [lindex [lsort -integer [lmap box $boxes { $box yMin }]] 0]
  set high [lindex [lsort -integer [lmap box $boxes { $box yMax }]] end]
  set width [microns [[lindex $boxes 0] getDX]]
  puts "supply [$bterm getName] [join $layers ,] straps [llength $boxes] width_um $width\
    x_um [microns [lindex $xs 0]] to [microns [lindex $xs end]] y_um [microns $low] to [microns $high]"
}

puts "PIN MAP PASS: $signal_pins signal pins in [dict size $groups] groups on the die edges"
