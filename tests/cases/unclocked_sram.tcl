# Copy of a database with FIFO b's write clock pin taken off its net

read_db $::env(SOURCE_DB)
set inst [[ord::get_db_block] findInst fifo_b/regfile]
if { $inst == "NULL" || [[$inst findITerm wclk] getNet] == "NULL" } {
  error "fifo_b/regfile/wclk is not connected in $::env(SOURCE_DB)"
}
[$inst findITerm wclk] disconnect
write_db $::env(CASE_DB)
