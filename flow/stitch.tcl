# Scan chain stitching by location

source [file dirname [info script]]/clock_source.tcl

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

# Chains per clock
# Every domain starts at the fewest chains of 500 flops or less, and the chain
# ports left over go to the domain with the longest chains. The constraints
# expect chains 0, 1 and 2 on adc_clk_a, adc_clk_b and pclk and the rest on
# core_clk.
set order {adc_clk_a adc_clk_b pclk core_clk}
foreach clock [dict keys $units] {
  if { $clock ni $order } {
    utl::error FLW 21 "Scan flops on unexpected clock $clock"
  }
}
set ports 0
while { [$block findBTerm "scan_in\[$ports\]"] != "NULL" } {
  incr ports
}
set total 0
foreach clock $order {
  set count($clock) 0
  if { [dict exists $units $clock] } {
    foreach unit [dict get $units $clock] {
      incr count($clock) [llength [lindex $unit 2]]
    }
  }
  set chains($clock) [expr { max(1, ($count($clock) + 499) / 500) }]
  incr total $chains($clock)
}
if { $total > $ports } {
  utl::error FLW 22 "$total chains of 500 flops or less are needed and there are $ports scan ports"
}
while { $total < $ports } {
  set longest core_clk
  foreach clock $order {
    if { double($count($clock)) / $chains($clock) > double($count($longest)) / $chains($longest) } {
      set longest $clock
    }
  }
  incr chains($longest)
  incr total
}

# Order by location
# A domain is cut into vertical stripes of equal flop count, one for each
# chain. Each chain runs north through the west half of its stripe and back
# south through the east half, so that both ends stay near the south edge.
set chain_list {}
foreach clock $order {
  if { ![dict exists $units $clock] } {
    continue
  }
  set by_x [lsort -real -index 0 [dict get $units $clock]]
  set per_chain [expr { double($count($clock)) / $chains($clock) }]
  set stripe {}
  set filled 0
  set stripes {}
  foreach unit $by_x {
    lappend stripe $unit
    incr filled [llength [lindex $unit 2]]
    if { $filled >= $per_chain * ([llength $stripes] + 1) - 0.5 && [llength $stripes] < $chains($clock) - 1 } {
      lappend stripes $stripe
      set stripe {}
    }
  }
  lappend stripes $stripe

  foreach stripe $stripes {
    set half [expr { [llength $stripe] / 2 }]
    set chain [concat \
      [lsort -real -increasing -index 1 [lrange $stripe 0 [expr { $half - 1 }]]] \
      [lsort -real -decreasing -index 1 [lrange $stripe $half end]]]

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

    set members {}
    foreach unit $chain {
      lappend members {*}[lindex $unit 2]
    }
    lappend chain_list [list $clock $members]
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
foreach entry $chain_list {
  lassign $entry clock members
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

  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if { $old_net != "NULL" && [llength [$old_net getBTerms]] == 0 } {
    set loads 0
    foreach term [$old_net getITerms] {
      if { [$term isInputSignal] } {
        incr loads
      }
    }
    if { $loads == 0 } {
      foreach term [$old_net getITerms] {
        if { [string match TIE* [[[$term getInst] getMaster] getName]] } {
          odb::dbInst_destroy [$term getInst]
        }
      }
      odb::dbNet_destroy $old_net
    }
  }

  puts $report "chain $index $clock [llength $members]"
  foreach inst $members {
    puts $report "  [$inst getName]"
  }
  puts "Chain $index: $clock, [llength $members] flops"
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
global_connect

write_db $::env(BUILD_DIR)/5_stitched.odb
