# Global and detailed routing, then timing with extracted parasitics

source [file dirname [info script]]/stage_reports.tcl
source [file dirname [info script]]/hold_repair.tcl

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(BUILD_DIR)/7_cts.odb
set ::clock_tree_built 1
source [file dirname [info script]]/read_constraints.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Layers
# Signals use M2 to M7. M1 holds the cell pins and the followpin rails, and
# the platform's lowest routing layer is M2.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(TREE_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(LAYER_ADJUSTMENT)

# Global route
# The congestion map goes into a picture, since the report file is written
# only where there is overflow.
global_route -congestion_iterations 50 -congestion_report_file $::env(REPORT_DIR)/8_congestion.rpt -verbose
save_image -resolution 0.1 -display_option {{Heat Maps/Routing Congestion} true} $::env(REPORT_DIR)/8_congestion.png
estimate_parasitics -global_routing
timing_report $::env(REPORT_DIR)/8_global_route.rpt "After global route, global-route parasitics"

# Repair on global-route parasitics
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -verbose
repair_hold_by_class $::env(HOLD_MARGIN) $::env(MACRO_HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/8_congestion_repaired.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing
timing_report $::env(REPORT_DIR)/8_global_route_repaired.rpt "After repair at global route, global-route parasitics"
clock_report $::env(REPORT_DIR)/8_clock_tree_global_route.rpt "Clock tree at global route, slow corner"
write_db $::env(BUILD_DIR)/8_global_route.odb

# Detailed route
# The database is written before the check, so that a failed route can be
# looked at. The kit's technology LEF has no antenna rules, so
# check_antennas only reports.
set drc_report $::env(REPORT_DIR)/8_route_drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1
write_db $::env(BUILD_DIR)/8_route.odb
check_route $drc_report
check_antennas -report_file $::env(REPORT_DIR)/8_antennas.rpt

# Timing with extracted parasitics
# The platform has one set of extraction rules. Its SPEF is read for each
# corner, since one read serves only the first.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/8_route.spef
foreach scene {slow fast} {
  read_spef -corner $scene $::env(BUILD_DIR)/8_route.spef
}
timing_report $::env(REPORT_DIR)/8_route.rpt "After detailed route, extracted parasitics"
clock_report $::env(REPORT_DIR)/8_clock_tree.rpt "Clock tree after detailed route, extracted parasitics, slow corner"
