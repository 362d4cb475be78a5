# Final database with one old scan_out buffer left in: a BUFx2 fed by a tie
# low, as synthesis drove each scan_out port before stitching, whose output
# reaches nothing

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set db [ord::get_db]

set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] old_scan_out_tie]
set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] old_scan_out_buffer]
set tie_net [odb::dbNet_create $block old_scan_out_tie_net]
set out_net [odb::dbNet_create $block old_scan_out_net]
[$tie findITerm L] connect $tie_net
[$buffer findITerm A] connect $tie_net
[$buffer findITerm Y] connect $out_net
puts "Added old_scan_out_buffer, driving nothing"

write_db $::env(CASE_DB)
