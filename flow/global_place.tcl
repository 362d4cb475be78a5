# Global placement, timing-driven at the slow corner

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/3_scan.odb
source [file dirname [info script]]/read_constraints.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $::env(BUILD_DIR)/4_global_place.odb
