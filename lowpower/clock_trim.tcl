# SRAM clock trim on the routed database, release 1.4
#
# Once routed and extracted, an SRAM clock can come further ahead of its
# flops than planned (run lp4: FIFO a's read clock 63.5 ps ahead at SS, and
# core_clk's skew with its SRAMs at 84.1 ps). Delay buffers go in ahead of
# each such SRAM's own clock buffer, so that it lies at most TRIM_OFFSET ps
# ahead of the median core_clk flop at SS and no later than TRIM_FF_FLOOR ps
# ahead of it at FF. A later SRAM clock costs hold at its inputs, so hold is
# repaired again at the ECO margin before the new cells are routed. The
# placed database, with the wires of the nets to route taken off, is written
# as TRIM_PLACED_DB, and lowpower/stage_route.tcl routes it in a session of
# its own and checks that every net has its wire.
#
# The number of buffers comes from the offsets on the extracted parasitics
# before any edit and from the delay of one buffer in the chain once routed
# and extracted: TRIM_STEP_SS at SS, at most TRIM_STEP_FF at FF (run lp5:
# 18.2 to 19.6 ps and 9.1 to 10.8 ps for BUFx2). The timer's own figure after
# each insertion is not used, because estimating the buffer's input net
# drops that net's extracted wire: in run lp5 it put FIFO a's read clock
# 29.0 ps ahead at SS where extraction after the reroute found it 9.8 ps
# behind, with four buffers where two were enough.

source [file dirname [info script]]/../flow/stage_reports.tcl

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
file delete -force $::env(TRIM_PLACED_DB)
read_db $::env(IN_DB)
set ::clock_tree_built 1
source [file dirname [info script]]/../flow/read_constraints.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(TREE_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(LAYER_ADJUSTMENT)
foreach scene {slow fast} {
  read_spef -corner $scene $::env(IN_SPEF)
}

set block [ord::get_db_block]
set target $::env(TRIM_OFFSET)

# core_clk's clocked pins
# From the core_clk port through buffers, inverters and clock gates, as the
# macro offset check walks it, so that the trim sees the same flops and SRAMs.
set flop_pins {}
set sram_terms {}

proc walk { net depth } {
  global flop_pins sram_terms
  if { $depth > 64 } {
    puts "Error: core_clk network deeper than 64 cells at [$net getName]"
    exit 1
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [string match ICG* [$master getName]] } {
      if { [[$iterm getMTerm] getName] == "CLK" } {
        walk [[$inst findITerm GCLK] getNet] [expr { $depth + 1 }]
      }
    } elseif { [$master isBlock] } {
      lappend sram_terms $iterm
    } elseif { [$iterm isClocked] } {
      lappend flop_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} [$master getName]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          walk [$output getNet] [expr { $depth + 1 }]
        }
      }
    }
  }
}

set bterm [$block findBTerm core_clk]
if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
  puts "Error: no core_clk port"
  exit 1
}
walk [$bterm getNet] 0
if { [llength $flop_pins] == 0 || [llength $sram_terms] == 0 } {
  puts "Error: [llength $flop_pins] flops and [llength $sram_terms] SRAM clock pins on core_clk"
  exit 1
}

# Late arrival at SS
proc slow_arrival { pin_name } {
  set time [get_property [get_pins $pin_name] arrival_max_rise]
  if { ![string is double -strict $time] || abs($time) > 1e6 } {
    puts "Error: no clock arrival at $pin_name"
    exit 1
  }
  return $time
}

# Late rising arrival at FF, from the fast scene's report
proc fast_arrival { pin_name } {
  sta::redirect_string_begin
  set failed [catch { report_arrival -scene fast -digits 3 [get_pins $pin_name] } message]
  set report [sta::redirect_string_end]
  if { $failed } {
    puts "Error: report_arrival at $pin_name: $message"
    exit 1
  }
  if { ![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $report match time] } {
    puts "Error: no clock arrival at $pin_name at FF"
    exit 1
  }
  return $time
}

proc core_median { corner } {
  global flop_pins
  set arrivals {}
  foreach pin $flop_pins {
    lappend arrivals [${corner}_arrival $pin]
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr { [llength $arrivals] / 2 }]]
}
puts "core_clk: [llength $flop_pins] flop clock pins, [llength $sram_terms] SRAM clock pins"

# Cells before the round
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Delay buffers ahead of early SRAM clocks
# The incremental global route starts first, so that it gives guides to the
# new nets even where no cell moves afterwards (lowpower/routed_nets.tcl).
global_route -start_incremental
set median [core_median slow]
set median_fast [core_median fast]
set step_slow $::env(TRIM_STEP_SS)
set step_fast $::env(TRIM_STEP_FF)
set floor_fast $::env(TRIM_FF_FLOOR)
set added 0
foreach iterm $sram_terms {
  set inst [$iterm getInst]
  set pin "[$inst getName]/[[$iterm getMTerm] getName]"
  set buffer ""
  foreach other [[$iterm getNet] getITerms] {
    if { [$other isOutputSignal] } {
      set buffer [$other getInst]
    }
  }
  if { $buffer == "" || ![string match BUF* [[$buffer getMaster] getName]] } {
    puts "Error: SRAM clock pin $pin is not driven by a buffer"
    exit 1
  }
  set offset [expr { $median - [slow_arrival $pin] }]
  set offset_fast [expr { $median_fast - [fast_arrival $pin] }]
  set count 0
  if { $offset > $target } {
    set count [expr { int(ceil(($offset - $target) / $step_slow)) }]
  }
  set fast_limit [expr { int(floor(($offset_fast - $floor_fast) / $step_fast)) }]
  if { $count > $fast_limit } {
    puts [format "SRAM clock %s: %d buffers at SS, %d allowed by FF" $pin $count [expr { max($fast_limit, 0) }]]
    set count [expr { max($fast_limit, 0) }]
  }
  if { $count > 8 } {
    puts "Error: SRAM clock $pin would need $count delay buffers"
    exit 1
  }
  for { set n 0 } { $n < $count } { incr n } {
    lassign [$buffer getLocation] x y
    set input [[$buffer findITerm A] getNet]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $::env(DELAY_BUFFER)] clock_trim_$added]
    set output [odb::dbNet_create $block clock_trim_${added}_out]
    $output setSigType CLOCK
    $delay setSourceType TIMING
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $output
    [$delay findITerm A] connect $input
    [$delay findITerm Y] connect $output
    foreach net [list $input $output] {
      est::estimate_parasitic_net [get_nets [$net getName]]
    }
    incr added
  }
  puts [format "SRAM clock %s: %.1f ps ahead of the median flop at SS and %.1f ps at FF, %d delay buffers, planned %.1f ps at SS and at least %.1f ps at FF" \
    $pin $offset $offset_fast $count [expr { $offset - $count * $step_slow }] [expr { $offset_fast - $count * $step_fast }]]
}
puts "Clock trim: $added delay buffers, median core_clk flop at [format %.1f $median] ps at SS and [format %.1f $median_fast] ps at FF"

# Hold at the ECO margin
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 0] == [[$inst getMaster] getName] &&
       [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/9_clock_trim_congestion.rpt
global_connect

# Nets to route again, as in the hold round
set reach [expr { 2 * [$block getDbUnitsPerMicron] }]
set boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] == [list [[$inst getMaster] getName] [$inst getLocation]] } {
    continue
  }
  set box [$inst getBBox]
  lappend boxes [list [expr { [$box xMin] - $reach }] [expr { [$box yMin] - $reach }] \
    [expr { [$box xMax] + $reach }] [expr { [$box yMax] + $reach }]]
}
set touched {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  foreach area $boxes {
    lassign $area left bottom right top
    if { [$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top } {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net != "NULL" && ![$net isSpecial] } {
          dict set touched [$net getName] $net
        }
      }
      break
    }
  }
}
foreach net [dict values $touched] {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Clock trim: [llength $boxes] cells placed anew, [dict size $touched] nets rerouted"

write_db $::env(TRIM_PLACED_DB)
