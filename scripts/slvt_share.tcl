# SLVT share of the standard cells

set database $::env(DATABASE)
set limit 25.0

if { ![file exists $database] } {
  puts "SLVT SHARE FAIL: $database not found"
  exit 1
}
read_db $database

# Taps, fillers and decaps carry no logic and are left out, so that they
# cannot dilute the share. Macros have no threshold flavour.
set counts {RVT 0 LVT 0 SLVT 0 other 0}
set cells 0
set left_out 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    continue
  }
  if { [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    incr left_out
    continue
  }
  switch -regexp -- $name {
    {_ASAP7_75t_R$} { dict incr counts RVT }
    {_ASAP7_75t_L$} { dict incr counts LVT }
    {_ASAP7_75t_SL$} { dict incr counts SLVT }
    default { dict incr counts other }
  }
  incr cells
}

puts "database $database"
puts "cells $cells"
puts "left_out $left_out"
dict for {flavour count} $counts {
  puts [format "vt %s %d %.2f" $flavour $count [expr { $cells ? 100.0 * $count / $cells : 0.0 }]]
}
if { $cells == 0 } {
  puts "SLVT SHARE FAIL: no standard cell in $database"
  exit 1
}
if { [dict get $counts other] > 0 } {
  puts "SLVT SHARE FAIL: [dict get $counts other] cells of no known threshold flavour"
  exit 1
}

set share [expr { 100.0 * [dict get $counts SLVT] / $cells }]
set result [expr { $share <= $limit ? "PASS" : "FAIL" }]
puts [format "slvt_share_pct %.3f max %.0f %s" $share $limit $result]
puts "SLVT SHARE $result"
exit [expr { $result == "PASS" ? 0 : 1 }]
