# Damaged copies of the hold loss sessions' figures

foreach part {estimate routed} {
  source $::env(SOURCE_DIR)/$part.tcl
}

proc write_case { name endpoints } {
  global estimate_stamp estimate_endpoints estimate_masters routed_stamp routed_masters
  set dir $::env(CASE_DIR)/$name
  file mkdir $dir
  set channel [open $dir/estimate.tcl w]
  puts $channel [list set estimate_stamp $estimate_stamp]
  puts $channel [list set estimate_endpoints $estimate_endpoints]
  puts $channel [list set estimate_masters $estimate_masters]
  close $channel
  set channel [open $dir/routed.tcl w]
  puts $channel [list set routed_stamp $routed_stamp]
  puts $channel [list set routed_endpoints $endpoints]
  puts $channel [list set routed_masters $routed_masters]
  close $channel
}

# Routed figures without the gate enables
set kept [dict filter $routed_endpoints script {end record} { expr { [lindex $record 0] != "gate enables" } }]
if { [dict size $kept] == [dict size $routed_endpoints] } {
  error "no gate enable in $::env(SOURCE_DIR)/routed.tcl"
}
write_case no_gate_enables $kept

# Routed figures with every fifth flop pin renamed
set renamed {}
set index 0
dict for {end record} $routed_endpoints {
  if { [lindex $record 0] == "flop pins" && [incr index] % 5 == 0 } {
    set end "renamed/$end"
  }
  dict set renamed $end $record
}
write_case renamed_flops $renamed
puts "cases no_gate_enables and renamed_flops written to $::env(CASE_DIR)"
