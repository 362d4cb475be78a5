# Clock pin slew with global-route parasitics

# Placement estimates give every clock net the M5 wire, while the leaf nets
# route on the signal layers. This routes the design globally and fails if
# any flop or macro clock pin passes the limit at SS.
proc check_clock_slew { limit report title } {
  set block [ord::get_db_block]
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(TREE_LAYERS)
  set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(LAYER_ADJUSTMENT)
  global_route -congestion_iterations 50
  estimate_parasitics -global_routing
  clock_report $report $title

  set slow_pins 0
  set worst_slew 0.0
  set worst_pin ""
  set checked 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if { ![$iterm isClocked] || [$iterm getNet] == "NULL" } {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      incr checked
      if { $slew > $worst_slew } {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
      }
      if { $slew > $limit } {
        incr slow_pins
        puts [format "Clock pin %s: %.1f ps at SS" [get_full_name $pin] $slew]
      }
    }
  }
  if { $checked == 0 } {
    utl::error FLW 91 "no clock pins found"
  }
  puts [format "Slowest clock pin at global route: %s, %.1f ps at SS; %d of %d pins over %.0f ps" \
    $worst_pin $worst_slew $slow_pins $checked $limit]
  if { $slow_pins > 0 } {
    utl::error FLW 90 "$slow_pins clock pins pass $limit ps of slew at SS with global-route parasitics"
  }
}
