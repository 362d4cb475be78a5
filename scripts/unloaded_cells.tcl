# Cells without a load on a database
#
# Every standard cell with a signal output must drive an input pin or a port.
# Taps, fill and decaps have no signal output; ties are set aside, since a
# tie's loads are the cells that it holds. The report lists each cell without
# a load and fails on any.

source [file dirname [info script]]/../flow/unloaded.tcl

if { ![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)] } {
  puts "UNLOADED CELLS FAIL: no database (DATABASE)"
  exit 1
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

set cells 0
set unloaded {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP|TIE)} [$master getName]] } {
    continue
  }
  if { [llength [cell_outputs $inst]] == 0 } {
    continue
  }
  incr cells
  if { [cell_without_load $inst] } {
    dict lappend unloaded [$master getName] [$inst getName]
  }
}
if { $cells == 0 } {
  puts "UNLOADED CELLS FAIL: $::env(DATABASE) has no standard cell with a signal output"
  exit 1
}

puts "database $::env(DATABASE)"
puts "cells_with_outputs $cells"
set count 0
foreach master [lsort [dict keys $unloaded]] {
  set names [dict get $unloaded $master]
  incr count [llength $names]
  puts "unloaded $master [llength $names]"
  foreach name [lrange $names 0 19] {
    puts "  $name"
  }
}
puts "cells_without_load $count"
set result [expr { $count == 0 ? "PASS" : "FAIL" }]
puts "UNLOADED CELLS $result"
exit [expr { $count == 0 ? 0 : 1 }]
