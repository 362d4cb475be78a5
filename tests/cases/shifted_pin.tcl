# Stitched database with acq_run moved one track along its edge

read_db $::env(BUILD_DIR)/5_stitched.odb
set block [ord::get_db_block]

set pin [lindex [[$block findBTerm acq_run] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBox_destroy $box
lassign $rect x0 y0 x1 y1
if { $y0 == 0 || $y1 == [[$block getDieArea] yMax] } {
  odb::dbBox_create $pin $layer [expr { $x0 + 144 }] $y0 [expr { $x1 + 144 }] $y1
} else {
  odb::dbBox_create $pin $layer $x0 [expr { $y0 + 144 }] $x1 [expr { $y1 + 144 }]
}
puts "Moved acq_run one track along its edge"

write_db $::env(CASE_DB)
