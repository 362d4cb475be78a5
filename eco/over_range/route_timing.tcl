# Timing of the routed ECO database, with its own extraction

source flow/stage_reports.tcl

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_BUILD)/2_route.odb
set ::clock_tree_built 1
source flow/read_constraints.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set reports $::env(ECO_REPORTS)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ECO_BUILD)/2_route.spef
foreach scene {slow fast} {
  read_spef -corner $scene $::env(ECO_BUILD)/2_route.spef
}
timing_report $reports/2_route.rpt "After the ECO route, extracted parasitics"
clock_report $reports/2_clock_tree.rpt "Clock tree after the ECO route, extracted parasitics, slow corner"
puts [format "ECO route: worst setup slack %.1f ps, worst hold slack %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
