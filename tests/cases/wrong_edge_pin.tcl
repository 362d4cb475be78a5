# Stitched database with acq_run moved to the south edge

read_db $::env(BUILD_DIR)/5_stitched.odb
set block [ord::get_db_block]

set pin [lindex [[$block findBTerm acq_run] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [expr { [$box xMin] - 40000 }]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x 0 [expr { $x + 24 }] 200
puts "Moved acq_run to the south edge"

write_db $::env(CASE_DB)
