# Final database with acq_run moved from the north edge into the core

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

set pin [lindex [[$block findBTerm acq_run] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [$box xMin]
set y [expr { [$box yMin] - 20000 }]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x $y [expr { $x + 24 }] [expr { $y + 200 }]
puts "Moved acq_run 20 um south, into the core"

write_db $::env(CASE_DB)
