# Sweep of cells without a load, the last step of synthesis
#
# Synthesis keeps every module's boundary, so an output bit that the parent
# does not read keeps the buffer or gate that drives it inside the module (in
# run full2, 465 BUFx2 and 8 XNOR2x2 cells, 112 of them in the coefficient
# store). Once the netlist is flat in the database, such cells have no load,
# and they are removed here, with every cell that then drives nothing. A flop
# without a load stops the flow, since the chains would give it one.

source [file dirname [info script]]/unloaded.tcl

read_db $::env(BUILD_DIR)/1_synth_kept.odb
set block [ord::get_db_block]

set removed [sweep_unloaded $block]
set total 0
foreach master [lsort [dict keys $removed]] {
  puts [format "Swept %-28s %5d" $master [dict get $removed $master]]
  incr total [dict get $removed $master]
}
puts "Swept $total cells without a load"

set left {}
foreach inst [$block getInsts] {
  if { [cell_without_load $inst] } {
    lappend left "[$inst getName] ([[$inst getMaster] getName])"
  }
}
if { [llength $left] > 0 } {
  utl::error FLW 40 "Cells without a load remain after the sweep: [join [lrange $left 0 9] {, }]"
}
write_db $::env(BUILD_DIR)/1_synth.odb
