# Functional constraints with one damaged line appended, read as the flow reads them

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/3_scan.odb
source [file dirname [info script]]/../../flow/read_constraints.tcl
