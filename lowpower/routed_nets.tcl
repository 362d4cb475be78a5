# Nets without a wire on a routed database
#
# Every net other than the supplies that joins two or more pins must have a
# wire once detailed routing has run. Run lp6's first clock trim left the
# new net between a delay buffer and the SRAM's clock buffer without one,
# since the buffers went in before the incremental global route began and
# neither cell moved afterwards, so the router got no guide for the net.

proc unrouted_nets { block } {
  set found {}
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set pins [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] }]
    if { $pins >= 2 && [$net getWire] == "NULL" } {
      lappend found [$net getName]
    }
  }
  return $found
}

# Stops the session when a net has no wire.
proc check_routed_nets { block label } {
  set found [unrouted_nets $block]
  if { [llength $found] > 0 } {
    puts "ROUTED NETS FAIL: [llength $found] nets without a wire on $label: [join [lrange $found 0 9] {, }]"
    exit 1
  }
  puts "ROUTED NETS PASS: every net of two or more pins has a wire on $label"
}
