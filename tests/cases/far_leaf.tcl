# Clock tree database with the leaf buffer of the most flops moved 70 um away
# (35 um left release 1.4's larger leaves under the slew limit in run lp6)

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

set leaf ""
set most 0
foreach inst [$block getInsts] {
  if { ![string match BUF* [[$inst getMaster] getName]] } {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if { $output == "NULL" || [$output getSigType] != "CLOCK" } {
    continue
  }
  set flops 0
  foreach iterm [$output getITerms] {
    if { [$iterm isClocked] } {
      incr flops
    }
  }
  if { $flops > $most } {
    set leaf $inst
    set most $flops
  }
}

# Toward the middle of the core, so that the buffer stays inside it
lassign [$leaf getLocation] x y
set core [$block getCoreArea]
set step [expr { 70 * [$block getDbUnitsPerMicron] / 2 }]
set x [expr { $x < ([$core xMin] + [$core xMax]) / 2 ? $x + $step : $x - $step }]
set y [expr { $y < ([$core yMin] + [$core yMax]) / 2 ? $y + $step : $y - $step }]
$leaf setLocation $x $y
puts "Moved [$leaf getName], which clocks $most flops, by 70 um"

write_db $::env(CASE_DB)
