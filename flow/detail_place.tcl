# Electrical repair and detailed placement

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/5_stitched.odb
source [file dirname [info script]]/read_constraints.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Port buffers, tie cells and electrical repair
# Case analysis holds scan_en and test_mode in func, which hides their loads
# from buffer_ports and repair_design. It is lifted here so that the scan
# enable, with a load on every flop, gets its buffer tree.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
buffer_ports
repair_tie_fanout TIELOx1_ASAP7_75t_R/L
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H
repair_design -verbose

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

report_design_area
write_db $::env(BUILD_DIR)/6_detail_place.odb
