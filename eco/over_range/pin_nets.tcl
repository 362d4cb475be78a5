# Nets of the pins that the router could not reach (DRT-1231)

read_db $::env(ECO_BUILD)/1_insert.odb
set block [ord::get_db_block]
set file [open $::env(RETRY_LIST) a]
# The router prints the names with the database's escapes.
foreach pin [split [string trim $::env(PINS)] \n] {
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr { $split - 1 }]]]
  if { $inst == "NULL" || [$inst findITerm [string range $pin [expr { $split + 1 }] end]] == "NULL" } {
    utl::error FLW 121 "No pin $pin in the inserted database"
  }
  set net [[$inst findITerm [string range $pin [expr { $split + 1 }] end]] getNet]
  if { $net == "NULL" } {
    utl::error FLW 122 "Pin $pin has no net"
  }
  puts $file [$net getName]
  puts "Retry: $pin is on net [$net getName]"
}
close $file
