# Stitched database with the test_mode gate of chain 3 taken out

read_db $::env(BUILD_DIR)/5_stitched.odb
set block [ord::get_db_block]

set gate [$block findInst scan_out_gate_3]
set chain_end [[$gate findITerm A] getNet]
set port [$block findBTerm "scan_out\[3\]"]
set gated [$port getNet]
$port disconnect
$port connect $chain_end
odb::dbInst_destroy $gate
odb::dbNet_destroy $gated
puts "Removed scan_out_gate_3"

write_db $::env(CASE_DB)
