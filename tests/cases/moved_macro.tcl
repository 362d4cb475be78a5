# Stitched database with one FIFO moved off the west edge

read_db $::env(BUILD_DIR)/5_stitched.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeregfile_64x64" } {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr { [lindex $location 0] + 20000 }] [lindex $location 1]
    $inst setPlacementStatus FIRM
    puts "Moved [$inst getName] 20 um east"
    break
  }
}

write_db $::env(CASE_DB)
