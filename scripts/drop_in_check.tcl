# Drop-in check: outline, pins and macros of a database against a reference

set failures 0
proc fail { message } {
  global failures
  puts "FAIL $message"
  incr failures
}

# Outline, pin shapes and macro placement of one database, as a dict
proc footprint { path } {
  if { ![file exists $path] } {
    puts "DROP-IN CHECK FAIL: $path not found"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set result {}

  set die [$block getDieArea]
  dict set result die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set core [$block getCoreArea]
  dict set result core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

  set pins {}
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set pins [$bterm getName] [list [$bterm getIoType] [lsort $shapes]]
  }
  dict set result pins $pins

  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      dict set macros [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  dict set result macros $macros
  return $result
}

set reference [footprint $::env(REFERENCE_DB)]
set candidate [footprint $::env(DATABASE)]
puts "reference $::env(REFERENCE_DB)"
puts "database $::env(DATABASE)"

foreach key {die core} {
  if { [dict get $reference $key] != [dict get $candidate $key] } {
    fail "$key [dict get $candidate $key], reference [dict get $reference $key]"
  } else {
    puts "$key [dict get $candidate $key] equal"
  }
}

# Pins: the same names, directions, layers and shapes
set reference_pins [dict get $reference pins]
set candidate_pins [dict get $candidate pins]
foreach name [lsort [dict keys $reference_pins]] {
  if { ![dict exists $candidate_pins $name] } {
    fail "pin $name missing"
  } elseif { [dict get $candidate_pins $name] != [dict get $reference_pins $name] } {
    fail "pin $name is [dict get $candidate_pins $name], reference [dict get $reference_pins $name]"
  }
}
foreach name [dict keys $candidate_pins] {
  if { ![dict exists $reference_pins $name] } {
    fail "pin $name is not in the reference"
  }
}
puts "pins [dict size $candidate_pins], reference [dict size $reference_pins]"

# Pin order along the outline, taken from the shapes' lower left corners
proc pin_order { pins } {
  set order {}
  dict for {name pin} $pins {
    lappend order [list $name {*}[lrange [lindex [lindex $pin 1] 0] 1 2]]
  }
  return [lmap entry [lsort -integer -index 2 [lsort -integer -index 1 $order]] { lindex $entry 0 }]
}
if { [pin_order $candidate_pins] != [pin_order $reference_pins] } {
  fail "pin order differs from the reference"
} else {
  puts "pin order equal"
}

# Macros: the same instances, masters, locations and orientations
set reference_macros [dict get $reference macros]
set candidate_macros [dict get $candidate macros]
if { [lsort [dict keys $reference_macros]] != [lsort [dict keys $candidate_macros]] } {
  fail "macro instances [lsort [dict keys $candidate_macros]], reference [lsort [dict keys $reference_macros]]"
}
dict for {name placement} $reference_macros {
  if { [dict exists $candidate_macros $name] && [dict get $candidate_macros $name] != $placement } {
    fail "macro $name at [dict get $candidate_macros $name], reference $placement"
  }
}
puts "macros [dict size $candidate_macros], reference [dict size $reference_macros]"

if { $failures > 0 } {
  puts "DROP-IN CHECK FAIL: $failures differences"
  exit 1
}
puts "DROP-IN CHECK PASS"
