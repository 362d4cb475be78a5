# Release 1.1's scan chain stitching with the flops of each chain ordered by placement, for release 1.4

set flow_dir [file dirname [info script]]/../flow
source $flow_dir/clock_source.tcl
source $flow_dir/unloaded.tcl
source $flow_dir/regions.tcl

read_db $::env(BUILD_DIR)/4_global_place.odb
set block [ord::get_db_block]

# Flop that drives a pin, through buffers and inverters
proc driving_flop { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 16 && $net != "NULL" } { incr depth } {
    set driver ""
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver $term
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    if { [regexp {^(DFF|SDF)} [[$inst getMaster] getName]] } {
      return $inst
    }
    set inputs {}
    foreach term [$inst getITerms] {
      if { [$term isInputSignal] } {
        lappend inputs $term
      }
    }
    if { [llength $inputs] != 1 } {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Flops and their clocks
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^(DFF|SDF)} $master_name] } {
    set clock [clock_source [$inst findITerm CLK]]
    if { $clock == "" } {
      utl::error FLW 20 "No clock port found for [$inst getName]"
    }
    set domain($inst) $clock
    if { [string match SDF* $master_name] } {
      lappend flops $inst
    }
  }
}

# Synchronizers
# A first stage samples a flop of another clock. Its second stage samples the
# first stage alone and follows it directly in the chain, so that the first
# stage's output still feeds a single flop.
set second_of {}
set first_stages {}
foreach inst $flops {
  set source [driving_flop [$inst findITerm D]]
  if { $source != "" && $domain($source) != $domain($inst) } {
    lappend first_stages $inst
  }
}
foreach inst $flops {
  set source [driving_flop [$inst findITerm D]]
  if { $source != "" && $source in $first_stages && $domain($source) == $domain($inst) } {
    dict set second_of $source $inst
  }
}
set paired_seconds [dict values $second_of]
puts "Synchronizer first stages: [llength $first_stages], with their second stage: [dict size $second_of]"

# Units to be placed in a chain, a single flop or a synchronizer pair
set units {}
foreach inst $flops {
  if { $inst in $paired_seconds } {
    continue
  }
  set box [$inst getBBox]
  set members [list $inst]
  if { [dict exists $second_of $inst] } {
    lappend members [dict get $second_of $inst]
  }
  dict lappend units $domain($inst) [list [expr { ([$box xMin] + [$box xMax]) / 2 }] \
    [expr { ([$box yMin] + [$box yMax]) / 2 }] $members]
}

# Chain groups
# The ADC and pclk flops each make one chain, on scan ports 0, 1 and 2, which
# the constraints expect. The core_clk chains are stitched by clock region, so
# that no scan hop runs from one region tree into another, where the trees'
# skew would have to be mended by hold buffers. Six regions of at most 500
# flops a chain would need 11 chains and there are 9, so two groups join two
# regions, each crossing once from the region whose clock arrives later into
# the one whose clock arrives earlier (joined_regions, flow/regions.tcl).
# R1 and R2 stand alone.
set groups {
  {adc_clk_a adc_clk_a}
  {adc_clk_b adc_clk_b}
  {pclk pclk}
  {core_clk gate_r1}
  {core_clk gate_r2}
}
foreach pair [joined_regions] {
  lappend groups [list core_clk $pair]
}

set order {adc_clk_a adc_clk_b pclk core_clk}
foreach clock [dict keys $units] {
  if { $clock ni $order } {
    utl::error FLW 21 "Scan flops on unexpected clock $clock"
  }
}

# Units by part: the clock itself outside core_clk, else the region
set parts {}
foreach clock [dict keys $units] {
  foreach unit [dict get $units $clock] {
    if { $clock == "core_clk" } {
      set part [clock_region [[lindex $unit 2 0] findITerm CLK]]
      if { $part == "" } {
        utl::error FLW 26 "[[lindex $unit 2 0] getName] sits behind no region gate"
      }
    } else {
      set part $clock
    }
    dict lappend parts $part $unit
    set part_of([lindex $unit 2 0]) $part
  }
}
set grouped {}
foreach group $groups {
  lappend grouped {*}[lindex $group 1]
}
foreach part [dict keys $parts] {
  if { $part ni $grouped } {
    utl::error FLW 27 "Scan flops of $part belong to no chain group"
  }
}

proc flop_count { unit_list } {
  set count 0
  foreach unit $unit_list {
    incr count [llength [lindex $unit 2]]
  }
  return $count
}

set ports 0
while { [$block findBTerm "scan_in\[$ports\]"] != "NULL" } {
  incr ports
}
set total 0
foreach group $groups {
  set count 0
  foreach part [lindex $group 1] {
    if { [dict exists $parts $part] } {
      incr count [flop_count [dict get $parts $part]]
    }
  }
  incr total [expr { max(1, ($count + 499) / 500) }]
}
if { $total != $ports } {
  utl::error FLW 22 "The chain groups need $total chains of 500 flops or less and there are $ports scan ports"
}

# A stripe of units as a chain piece: north through its west half and back
# south through its east half, so that both ends stay near the south edge
proc serpentine { stripe } {
  set stripe [lsort -real -index 0 $stripe]
  set half [expr { [llength $stripe] / 2 }]
  return [concat \
    [lsort -real -increasing -index 1 [lrange $stripe 0 [expr { $half - 1 }]]] \
    [lsort -real -decreasing -index 1 [lrange $stripe $half end]]]
}

proc centre_x { unit_list } {
  set sum 0.0
  foreach unit $unit_list {
    set sum [expr { $sum + [lindex $unit 0] }]
  }
  return [expr { $sum / max(1, [llength $unit_list]) }]
}

proc flop_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Sum of the Manhattan hops from flop to flop, in database units
proc hop_length { members } {
  set length 0
  lassign [flop_centre [lindex $members 0]] x y
  foreach inst [lrange $members 1 end] {
    lassign [flop_centre $inst] next_x next_y
    incr length [expr { abs($next_x - $x) + abs($next_y - $y) }]
    set x $next_x
    set y $next_y
  }
  return $length
}

# Order of a chain's units by placement
# The chain keeps its first and last unit and its runs of one part each, and
# only the order inside a run changes. A greedy nearest-neighbour tour from
# the first unit is improved by 2-opt and or-opt moves inside each run until
# no move shortens the hops. A synchronizer pair is entered at its first
# stage and left at its second, so a hop's cost depends on its direction and
# a reversed stretch is costed both ways. Costs are whole database units, so
# the result does not depend on rounding.
proc order_by_placement { chain unit_parts } {
  set size [llength $chain]
  if { $size < 4 } {
    return $chain
  }

  # hop cost from unit a's last flop to unit b's first, at a * size + b
  set entries {}
  set exits {}
  foreach unit $chain {
    lappend entries [flop_centre [lindex $unit 2 0]]
    lappend exits [flop_centre [lindex $unit 2 end]]
  }
  set cost {}
  foreach exit $exits {
    lassign $exit x y
    foreach entry $entries {
      lappend cost [expr { abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y) }]
    }
  }

  # first and last position of the run that holds each position
  set run_first {}
  set start 0
  for { set p 0 } { $p < $size } { incr p } {
    if { $p > 0 && [lindex $unit_parts $p] ne [lindex $unit_parts [expr { $p - 1 }]] } {
      set start $p
    }
    lappend run_first $start
  }
  set run_last [lrepeat $size 0]
  set end [expr { $size - 1 }]
  for { set p [expr { $size - 1 }] } { $p >= 0 } { incr p -1 } {
    if { $p < $size - 1 && [lindex $unit_parts $p] ne [lindex $unit_parts [expr { $p + 1 }]] } {
      set end $p
    }
    lset run_last $p $end
  }

  # Greedy tour, run by run
  set order [list 0]
  set p 1
  while { $p < $size - 1 } {
    set end [expr { min([lindex $run_last $p], $size - 2) }]
    set left {}
    for { set q $p } { $q <= $end } { incr q } {
      lappend left $q
    }
    while { [llength $left] > 0 } {
      set row [expr { [lindex $order end] * $size }]
      set best 0
      set best_cost [lindex $cost [expr { $row + [lindex $left 0] }]]
      for { set k 1 } { $k < [llength $left] } { incr k } {
        set hop [lindex $cost [expr { $row + [lindex $left $k] }]]
        if { $hop < $best_cost } {
          set best $k
          set best_cost $hop
        }
      }
      lappend order [lindex $left $best]
      set left [lreplace $left $best $best]
    }
    set p [expr { $end + 1 }]
  }
  lappend order [expr { $size - 1 }]

  # Improvement
  set changed 1
  while { $changed } {
    set changed 0

    # 2-opt: reverse order[i..j]
    set stale 1
    for { set i 1 } { $i < $size - 2 } { incr i } {
      if { $stale } {
        # hops summed forward and backward up to each position
        set forward [list 0]
        set backward [list 0]
        set sum_forward 0
        set sum_backward 0
        for { set k 0 } { $k < $size - 1 } { incr k } {
          set a [lindex $order $k]
          set b [lindex $order [expr { $k + 1 }]]
          incr sum_forward [lindex $cost [expr { $a * $size + $b }]]
          incr sum_backward [lindex $cost [expr { $b * $size + $a }]]
          lappend forward $sum_forward
          lappend backward $sum_backward
        }
        set stale 0
      }
      set before [lindex $order [expr { $i - 1 }]]
      set head [lindex $order $i]
      set removed_head [lindex $cost [expr { $before * $size + $head }]]
      set last_j [expr { min([lindex $run_last $i], $size - 2) }]
      set best_delta 0
      set best_j -1
      for { set j [expr { $i + 1 }] } { $j <= $last_j } { incr j } {
        set tail [lindex $order $j]
        set after [lindex $order [expr { $j + 1 }]]
        set delta [expr { [lindex $cost [expr { $before * $size + $tail }]] \
          + [lindex $cost [expr { $head * $size + $after }]] \
          - $removed_head - [lindex $cost [expr { $tail * $size + $after }]] \
          + [lindex $backward $j] - [lindex $backward $i] \
          - [lindex $forward $j] + [lindex $forward $i] }]
        if { $delta < $best_delta } {
          set best_delta $delta
          set best_j $j
        }
      }
      if { $best_j > 0 } {
        set order [lreplace $order $i $best_j {*}[lreverse [lrange $order $i $best_j]]]
        set changed 1
        set stale 1
      }
    }

    # or-opt: move order[i..last], either way round, into another gap of its run
    foreach span {1 2 3} {
      for { set i 1 } { $i + $span < $size } { incr i } {
        set last [expr { $i + $span - 1 }]
        if { [lindex $run_first $last] != [lindex $run_first $i] } {
          continue
        }
        set before [lindex $order [expr { $i - 1 }]]
        set after [lindex $order [expr { $last + 1 }]]
        set head [lindex $order $i]
        set tail [lindex $order $last]
        set inner 0
        set inner_reversed 0
        for { set k $i } { $k < $last } { incr k } {
          set a [lindex $order $k]
          set b [lindex $order [expr { $k + 1 }]]
          incr inner [lindex $cost [expr { $a * $size + $b }]]
          incr inner_reversed [lindex $cost [expr { $b * $size + $a }]]
        }
        set removed [expr { [lindex $cost [expr { $before * $size + $head }]] \
          + [lindex $cost [expr { $tail * $size + $after }]] \
          - [lindex $cost [expr { $before * $size + $after }]] }]
        set best_gain 0
        set best_gap -1
        set best_reversed 0
        set first_gap [expr { max([lindex $run_first $i] - 1, 0) }]
        set last_gap [expr { min([lindex $run_last $i], $size - 2) }]
        for { set gap $first_gap } { $gap <= $last_gap } { incr gap } {
          if { $gap >= $i - 1 && $gap <= $last } {
            continue
          }
          set left [lindex $order $gap]
          set right [lindex $order [expr { $gap + 1 }]]
          set joined [lindex $cost [expr { $left * $size + $right }]]
          set gain [expr { $removed - [lindex $cost [expr { $left * $size + $head }]] \
            - [lindex $cost [expr { $tail * $size + $right }]] + $joined }]
          if { $gain > $best_gain } {
            set best_gain $gain
            set best_gap $gap
            set best_reversed 0
          }
          set gain [expr { $removed + $inner - $inner_reversed \
            - [lindex $cost [expr { $left * $size + $tail }]] \
            - [lindex $cost [expr { $head * $size + $right }]] + $joined }]
          if { $gain > $best_gain } {
            set best_gain $gain
            set best_gap $gap
            set best_reversed 1
          }
        }
        if { $best_gap >= 0 } {
          set segment [lrange $order $i $last]
          if { $best_reversed } {
            set segment [lreverse $segment]
          }
          if { $best_gap < $i } {
            set order [concat [lrange $order 0 $best_gap] $segment \
              [lrange $order [expr { $best_gap + 1 }] [expr { $i - 1 }]] [lrange $order [expr { $last + 1 }] end]]
          } else {
            set order [concat [lrange $order 0 [expr { $i - 1 }]] [lrange $order [expr { $last + 1 }] $best_gap] \
              $segment [lrange $order [expr { $best_gap + 1 }] end]]
          }
          set changed 1
        }
      }
    }
  }

  return [lmap index $order { lindex $chain $index }]
}

# Each group's flops, in its parts' order, are cut into chains of equal
# length. Each part is cut into vertical stripes of the lengths that fall to
# it, ordered so that a crossing joins the two parts' facing stripes.
set chain_list {}
foreach group $groups {
  lassign $group clock group_parts
  set present {}
  foreach part $group_parts {
    if { [dict exists $parts $part] } {
      lappend present $part
    }
  }
  if { [llength $present] == 0 } {
    continue
  }
  set count 0
  foreach part $present {
    incr count [flop_count [dict get $parts $part]]
  }
  set chains [expr { max(1, ($count + 499) / 500) }]
  set cuts {}
  for { set i 1 } { $i < $chains } { incr i } {
    lappend cuts [expr { round(double($count) * $i / $chains) }]
  }
  set increasing [expr { [llength $present] < 2 || \
    [centre_x [dict get $parts [lindex $present 1]]] >= [centre_x [dict get $parts [lindex $present 0]]] }]

  set pieces {}
  set offset 0
  foreach part $present {
    set part_units [dict get $parts $part]
    set size [flop_count $part_units]
    # lengths of the pieces that fall inside this part
    set bounds [list $offset]
    foreach cut $cuts {
      if { $cut > $offset && $cut < $offset + $size } {
        lappend bounds $cut
      }
    }
    lappend bounds [expr { $offset + $size }]
    set by_x [lsort -real -index 0 $part_units]
    if { !$increasing } {
      set by_x [lreverse $by_x]
    }
    set position 0
    set filled 0
    for { set b 1 } { $b < [llength $bounds] } { incr b } {
      set want [expr { [lindex $bounds $b] - $offset }]
      set stripe {}
      while { $position < [llength $by_x] && ($filled < $want || $b == [llength $bounds] - 1) } {
        set unit [lindex $by_x $position]
        lappend stripe $unit
        incr filled [llength [lindex $unit 2]]
        incr position
      }
      # each piece, with the index of the chain that it belongs to
      set start [expr { [lindex $bounds [expr { $b - 1 }]] }]
      set chain_index 0
      foreach cut $cuts {
        if { $start >= $cut } {
          incr chain_index
        }
      }
      lappend pieces [list $chain_index $part [serpentine $stripe]]
    }
    incr offset $size
  }

  for { set c 0 } { $c < $chains } { incr c } {
    set chain {}
    set chain_parts {}
    foreach piece $pieces {
      if { [lindex $piece 0] == $c } {
        lappend chain {*}[lindex $piece 2]
        lappend chain_parts [lindex $piece 1]
      }
    }

    # a chain starts and ends on an ordinary flop
    set ordinary {}
    for { set position 0 } { $position < [llength $chain] } { incr position } {
      set members [lindex $chain $position 2]
      if { [llength $members] == 1 && [lindex $members 0] ni $first_stages } {
        lappend ordinary $position
      }
    }
    if { [llength $ordinary] < 2 } {
      utl::error FLW 23 "A $clock chain has no ordinary flop to start or end on"
    }
    set last [lindex $ordinary end]
    set unit [lindex $chain $last]
    set chain [linsert [lreplace $chain $last $last] end $unit]
    set first [lindex $ordinary 0]
    set unit [lindex $chain $first]
    set chain [linsert [lreplace $chain $first $first] 0 $unit]

    set stripe_members {}
    foreach unit $chain {
      lappend stripe_members {*}[lindex $unit 2]
    }
    set chain [order_by_placement $chain [lmap unit $chain { set part_of([lindex $unit 2 0]) }]]
    set members {}
    foreach unit $chain {
      lappend members {*}[lindex $unit 2]
    }
    lappend chain_list [list $clock $members $chain_parts [hop_length $stripe_members] [hop_length $members]]
  }
}

# Connections
# Each SI takes the previous flop's QN, so the chains invert at every stage.
proc output_net { inst } {
  set block [ord::get_db_block]
  set term [$inst findITerm QN]
  if { [$term getNet] == "NULL" } {
    $term connect [odb::dbNet_create $block "[$inst getName]_scan"]
  }
  return [$term getNet]
}

set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set test_mode_net [[$block findBTerm test_mode] getNet]
if { $test_mode_net == "NULL" } {
  utl::error FLW 25 "test_mode has no net to gate the chain outputs"
}

set report [open $::env(REPORT_DIR)/scan_chains.txt w]
set index 0
set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
foreach entry $chain_list {
  lassign $entry clock members chain_parts stripe_length length
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  set net [$scan_in getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [output_net $inst]
  }

  # Chain output gate
  # The last flops of a chain hold data without reset, so scan_out goes out
  # through an AND with test_mode and stays low in functional use. The RTL
  # ties scan_out low until the chains exist.
  set last [lindex $members end]
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
  $gate setLocation {*}[$last getLocation]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_mode_net
  set net [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm Y] connect $net

  $scan_out disconnect
  $scan_out connect $net

  puts $report "chain $index $clock [llength $members] [join $chain_parts +]"
  foreach inst $members {
    puts $report "  [$inst getName]"
  }
  puts [format "Chain %d: %s, %d flops, %s, hops %.1f um, %.1f um in stripe order" $index $clock \
    [llength $members] [join $chain_parts { into }] [expr { double($length) / $micron }] \
    [expr { double($stripe_length) / $micron }]]
  incr index
}
close $report

# The temporary SI tie is now unused
set tie_net [$block findNet scan_si_tie]
if { [llength [$tie_net getITerms]] != 1 } {
  utl::error FLW 24 "Scan inputs still tied after stitching"
}
odb::dbInst_destroy [$block findInst scan_si_tie]
odb::dbNet_destroy $tie_net

# The RTL's scan_out ties
# Synthesis buffered each scan_out port from one tie net, and a sweep at
# synthesis kept those buffers, since the ports loaded them. Their ports now
# take the chain gates, so the old buffers and then their tie drive nothing,
# and they go, with anything else that the stitching left without a load.
set removed [sweep_unloaded $block]
foreach master [lsort [dict keys $removed]] {
  puts [format "Removed %-28s %5d (no load after stitching)" $master [dict get $removed $master]]
  if { ![regexp {^(BUF|TIE)} $master] } {
    utl::error FLW 28 "Stitching left a $master without a load"
  }
}
global_connect

write_db $::env(BUILD_DIR)/5_stitched.odb
