# Clock pin slew of a database with the clock tree, at global route

source [file dirname [info script]]/../flow/stage_reports.tcl
source [file dirname [info script]]/../flow/clock_slew.tcl

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
source [file dirname [info script]]/../flow/read_constraints.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

check_clock_slew 60.0 $::env(WORK_DIR)/clock_slew.rpt "Clock tree, global-route parasitics, slow corner"
puts "CLOCK SLEW PASS"
