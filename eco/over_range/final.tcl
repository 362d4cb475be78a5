# ECO fill, final database, DEF and pictures of the changed area

read_db $::env(ECO_BUILD)/2_route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Names with bare brackets
# The insertion named the copied cells and their new nets as the patched
# netlist prints them (eco_trim_lane_range[0]_sign__01_), where every other
# name in the database escapes its brackets (trim/lane\[0\].trim_lane/...).
# The timer then read their SPEF names as bus bits and found neither cell
# nor net: run eco6's sign-off left 184 nets without parasitics. They are
# escaped here, as the insertion's registers are; only the names change.
proc escape_brackets { name } {
  set escaped ""
  set previous ""
  foreach char [split $name ""] {
    if { ($char == "\[" || $char == "\]") && $previous != "\\" } {
      append escaped "\\"
    }
    append escaped $char
    set previous $char
  }
  return $escaped
}

set renamed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set escaped [escape_brackets $name]
  if { $escaped != $name } {
    if { [$block findInst $escaped] != "NULL" } {
      utl::error FLW 130 "Cannot escape cell $name: $escaped exists"
    }
    $inst rename $escaped
    incr renamed_cells
  }
}
set renamed_nets 0
foreach net [$block getNets] {
  # A port's net keeps the port's name, bare brackets and all, as in the
  # start database.
  if { [llength [$net getBTerms]] > 0 } {
    continue
  }
  set name [$net getName]
  set escaped [escape_brackets $name]
  if { $escaped != $name } {
    if { [$block findNet $escaped] != "NULL" } {
      utl::error FLW 131 "Cannot escape net $name: $escaped exists"
    }
    $net rename $escaped
    incr renamed_nets
  }
}
puts "ECO final: $renamed_cells cell names and $renamed_nets net names escaped"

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
  set inst [$block findInst [escape_brackets $name]]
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
