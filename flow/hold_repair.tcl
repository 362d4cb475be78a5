# Hold repair with a margin for each endpoint class
#
# repair_timing takes one hold margin. The SRAM data and address pins need a
# larger one than the flops, since their estimates lose more by extraction,
# so their clock pins carry a hold uncertainty for the repair alone. A clock
# uncertainty set on a pin replaces the clock's own (the constraints' 8 ps),
# so the pins get the constraints' figure plus the difference between the two
# margins, and lose it again after the repair.
#
# HOLD_MARGIN is the flops' margin and MACRO_HOLD_MARGIN the SRAM pins'; the
# settings give the reason for each figure.
proc macro_clock_pins { } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      foreach term {clk wclk rclk} {
        if { [$inst findITerm $term] != "NULL" } {
          lappend pins [get_pins [$inst getName]/$term]
        }
      }
    }
  }
  if { [llength $pins] != 11 } {
    utl::error FLW 41 "Expected 11 SRAM clock pins, found [llength $pins]"
  }
  return $pins
}

proc repair_hold_by_class { flop_margin macro_margin } {
  set pins [macro_clock_pins]
  set file [open $::env(FUNC_SDC)]
  set sdc [read $file]
  close $file
  if { ![regexp -line {^set_clock_uncertainty -hold ([0-9.]+) \[all_clocks\]$} $sdc -> clock_uncertainty] } {
    utl::error FLW 42 "$::env(FUNC_SDC) sets no hold uncertainty on all clocks"
  }
  set_clock_uncertainty -hold [expr { $clock_uncertainty + $macro_margin - $flop_margin }] $pins
  repair_timing -hold -hold_margin $flop_margin -verbose
  unset_clock_uncertainty -hold $pins
  puts [format "Hold repair: flops %.1f ps, SRAM pins %.1f ps; worst hold slack after it %.1f ps" \
    $flop_margin $macro_margin [sta::worst_slack -min]]
}
