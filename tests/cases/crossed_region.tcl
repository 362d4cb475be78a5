# Stitched database in which one flop in the middle of chain 3 is clocked
# from another region's gate, so that the chain leaves its region and comes
# back

source [file dirname [info script]]/../../flow/regions.tcl

read_db $::env(BUILD_DIR)/5_stitched.odb
set block [ord::get_db_block]

set net [[$block findBTerm "scan_in\[3\]"] getNet]
set flop ""
for { set step 0 } { $step < 100 } { incr step } {
  set next ""
  foreach term [$net getITerms] {
    if { [[$term getMTerm] getName] == "SI" } {
      set next [$term getInst]
    }
  }
  if { $next == "" } {
    break
  }
  set flop $next
  set net [[$flop findITerm QN] getNet]
}
if { $flop == "" } {
  error "chain 3 has no flops to trace"
}
set region [clock_region [$flop findITerm CLK]]
set other [expr { $region == "gate_r1" ? "gate_r2" : "gate_r1" }]
set clock [$flop findITerm CLK]
$clock disconnect
$clock connect [[[$block findInst $other/icg] findITerm GCLK] getNet]
puts "[$flop getName] moved from $region to $other"

write_db $::env(CASE_DB)
