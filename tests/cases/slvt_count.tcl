# Copy of a database with SLVT_COUNT cells in SLVT, taken from LVT cells first

read_db $::env(SOURCE_DB)
set db [ord::get_db]
if { [$db findMaster BUFx2_ASAP7_75t_SL] == "NULL" } {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
set block [ord::get_db_block]

set slvt 0
set candidates {LVT {} RVT {}}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    continue
  }
  switch -regexp -- $name {
    {_ASAP7_75t_SL$} { incr slvt }
    {_ASAP7_75t_L$} { dict lappend candidates LVT $inst }
    {_ASAP7_75t_R$} { dict lappend candidates RVT $inst }
  }
}

set wanted [expr { $::env(SLVT_COUNT) - $slvt }]
foreach inst [concat [dict get $candidates LVT] [dict get $candidates RVT]] {
  if { $wanted <= 0 } {
    break
  }
  regsub {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] {_ASAP7_75t_SL} twin
  set master [$db findMaster $twin]
  if { $master != "NULL" && [$inst swapMaster $master] } {
    incr wanted -1
  }
}
if { $wanted > 0 } {
  utl::error FLW 60 "$wanted cells short of $::env(SLVT_COUNT) SLVT cells"
}
write_db $::env(CASE_DB)
