# ECO fill, final database, DEF and pictures of the changed area

read_db $::env(ECO_BUILD)/2_route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Plain fillers into the gaps that the ECO left, as at release 1.1
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_db $::env(ECO_BUILD)/final.odb
write_def $::env(ECO_BUILD)/final.def

# Pictures
# The whole die, and the box around the added cells with 5 um around it
set file [open $::env(ECO_REPORTS)/eco_cells.txt]
set added {}
foreach line [split [read $file] \n] {
  if { [lindex $line 0] == "added" } {
    lappend added [lindex $line 1]
  }
}
close $file
set xs {}
set ys {}
foreach name $added {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    continue
  }
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
save_image -resolution 0.1 $::env(ECO_REPORTS)/final.png
set margin [expr { 5 * $dbu }]
set area [list [expr { ([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu) }] \
  [expr { ([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu) }] \
  [expr { ([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu) }] \
  [expr { ([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu) }]]
puts "ECO area: $area um"
save_image -area $area -resolution 0.02 $::env(ECO_REPORTS)/eco_area.png
