# Filler cells, final database, DEF and layout picture

read_db $::env(BUILD_DIR)/9_eco.odb

# Plain fillers only. The decap cells carry M1 shapes, which could break
# spacing to the routed M1 wires beside them.
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# Every site of every row must hold a cell.
set block [ord::get_db_block]
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
}
set covered {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { ![dict exists $segments [$box yMin]] } {
    continue
  }
  foreach segment [dict get $segments [$box yMin]] {
    lassign $segment left right
    if { [$box xMin] >= $left && [$box xMax] <= $right } {
      dict incr covered "[$box yMin] $left" [$box getDX]
    }
  }
}
set gaps 0
dict for {y list} $segments {
  foreach segment $list {
    lassign $segment left right
    set key "$y $left"
    if { ![dict exists $covered $key] || [dict get $covered $key] != $right - $left } {
      incr gaps
    }
  }
}
if { $gaps > 0 } {
  utl::error FLW 50 "$gaps row segments are not completely filled"
}

global_connect

write_db $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def

save_image -resolution 0.1 $::env(REPORT_DIR)/final.png
