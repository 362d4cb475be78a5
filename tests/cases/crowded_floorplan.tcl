# Copy of the floorplan database with unplaced buffers adding half a point of utilization

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
set count [expr { int(ceil(0.005 * [$core dx] * double([$core dy]) / ([$master getWidth] * double([$master getHeight])))) }]
for { set index 0 } { $index < $count } { incr index } {
  odb::dbInst_create $block $master crowding_$index
}
puts "added $count BUFx2_ASAP7_75t_R"
write_db $::env(CASE_DB)
