# Clock slew with global-route parasitics

# Drivers of clock nets with more than one load whose slowest load passes the
# limit at SS, as {driver loads slew}. A net to a single memory buffer is one
# long wire by design and is left out.
proc slow_clock_nets { limit } {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } else {
        lappend loads $iterm
      }
    }
    if { $driver == "" || [llength $loads] < 2 } {
      continue
    }
    set worst 0.0
    foreach iterm $loads {
      set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
      set worst [expr { max($worst, $slew) }]
    }
    if { $worst > $limit } {
      lappend found [list $driver $loads $worst]
    }
  }
  return $found
}

proc clock_global_route { } {
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(TREE_LAYERS)
  set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(LAYER_ADJUSTMENT)
  global_route -congestion_iterations 50
  estimate_parasitics -global_routing
}

# Placement estimates give every clock net the M5 wire, while the leaf nets
# route on the signal layers. This routes the design globally and fails if a
# flop or macro clock pin, or a load of a clock net of more than one load,
# passes the limit at SS.
proc check_clock_slew { limit report title } {
  set block [ord::get_db_block]
  clock_global_route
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
  set slow_nets [slow_clock_nets $limit]
  foreach entry $slow_nets {
    lassign $entry driver loads slew
    puts [format "Clock net of %s: %d loads, %.1f ps at SS" [$driver getName] [llength $loads] $slew]
  }
  puts [format "Slowest clock pin at global route: %s, %.1f ps at SS; %d of %d pins over %.0f ps; %d tree nets over" \
    $worst_pin $worst_slew $slow_pins $checked $limit [llength $slow_nets]]
  if { $slow_pins > 0 || [llength $slow_nets] > 0 } {
    utl::error FLW 90 "$slow_pins clock pins and [llength $slow_nets] tree nets pass $limit ps of slew at SS with global-route parasitics"
  }
}
