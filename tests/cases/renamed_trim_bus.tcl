# Copy of a routed database whose trim_data nets carry other names

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

set renamed 0
foreach net [$block getNets] {
  if { [string match {trim_data\\\[*} [$net getName]] } {
    $net rename "trim_bus_[$net getId]"
    incr renamed
  }
}
if { $renamed == 0 } {
  puts "no trim_data net in $::env(SOURCE_DB)"
  exit 1
}
puts "renamed $renamed trim_data nets"
write_db $::env(CASE_DB)
