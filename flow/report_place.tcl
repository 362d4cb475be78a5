# Placed timing at the slow corner in func

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/6_detail_place.odb
source [file dirname [info script]]/read_constraints.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_design_area

set report $::env(REPORT_DIR)/6_place_timing.rpt
proc heading { report text } {
  set channel [open $report a]
  puts $channel "\n$text\n"
  close $channel
}

report_tns > $report
report_wns >> $report

# Worst endpoints of each path group, then the worst paths in full
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -format full_clock_expanded >> $report

# Forward wrap buses
# Lanes 0 and 1 of the trim output feed the first multiply stage of lanes 6
# and 7 across the height of the core.
set wrap_from [get_cells {trim/lane[0].trim_lane/trim_out* trim/lane[1].trim_lane/trim_out*}]
set wrap_to [get_cells {skew/lane[6].south.skew_lane/product_* skew/lane[7].south.skew_lane/product_*}]
if { [llength $wrap_from] != 24 || [llength $wrap_to] == 0 } {
  utl::error FLW 40 "Wrap-bus registers not found by name"
}
heading $report "Forward wrap buses"
report_checks -path_delay max -from $wrap_from -to $wrap_to -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew cap fanout} >> $report

# Region gate enables
set gates [lmap cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] { get_full_name $cell }]
if { [llength $gates] != 6 } {
  utl::error FLW 41 "Expected 6 region gates, found [llength $gates]"
}
foreach gate [lsort $gates] {
  heading $report "Enable of $gate"
  report_checks -path_delay max -to [get_pins $gate/ENA] -fields {slew cap fanout} >> $report
}

# Layout picture
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(REPORT_DIR)/6_detail_place.png
