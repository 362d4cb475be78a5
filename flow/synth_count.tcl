# Cell count of the synthesized netlist by unit and flops by clock

source [file dirname [info script]]/clock_source.tcl

read_db $::env(BUILD_DIR)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set total 0
set area 0.0
set units {}
set flops {}
set async 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  incr total
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]

  # unit: the top-level instance, and the lane inside the skew matrix
  set path [split [$inst getName] /]
  set unit [expr { [llength $path] > 1 ? [lindex $path 0] : "(top)" }]
  if { [llength $path] > 2 && [string match *lane* [lindex $path 1]] } {
    set unit "$unit/[lindex $path 1]"
  }
  dict incr units $unit

  if { [regexp {^DFF} $master_name] } {
    if { [string match DFFASRHQN* $master_name] } {
      incr async
    } else {
      dict incr flops [clock_source [$inst findITerm CLK]]
    }
  }
}

set chains 0
set lines {}
lappend lines [format "Cells %d, area %.1f um2 (macros included)" $total $area]
lappend lines "" "Unit cells"
foreach unit [lsort -dictionary [dict keys $units]] {
  lappend lines [format "  %-40s %6d" $unit [dict get $units $unit]]
}
lappend lines "" "Scan flops by clock (asynchronous reset synchronizer flops, not scanned: $async)"
foreach clock [lsort [dict keys $flops]] {
  set count [dict get $flops $clock]
  set needed [expr { ($count + 449) / 450 }]
  incr chains $needed
  lappend lines [format "  %-12s %6d flops, %d chains at 450" $clock $count $needed]
}
lappend lines "  total        [tcl::mathop::+ {*}[dict values $flops]] flops, $chains chains"

set file [open $::env(REPORT_DIR)/synth_count.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
