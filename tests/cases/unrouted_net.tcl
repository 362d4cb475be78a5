# Self-test of lowpower/routed_nets.tcl: the routed database must pass, and
# the same database with one signal net's wire destroyed must fail with that
# net's name. Written for release 1.4's checks; it reads DATABASE.
source [file dirname [info script]]/../../lowpower/routed_nets.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set found [unrouted_nets $block]
if { [llength $found] > 0 } {
  puts "routed nets self-test: the routed database already has [llength $found] nets without a wire: [lrange $found 0 4]"
  exit 1
}
set victim ""
foreach net [$block getNets] {
  if { [$net getSigType] == "SIGNAL" && [llength [$net getITerms]] >= 2 && [$net getWire] != "NULL" } {
    set victim $net
    break
  }
}
if { $victim == "" } {
  puts "routed nets self-test: no routed signal net to damage"
  exit 1
}
odb::dbWire_destroy [$victim getWire]
set found [unrouted_nets $block]
if { $found != [list [$victim getName]] } {
  puts "routed nets self-test: the damaged database gave '$found', expected [$victim getName]"
  exit 1
}
puts "routed nets self-test: the routed database passes and the damaged one fails on [$victim getName]"
