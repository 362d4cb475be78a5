# ECO insertion: the netlist patch, clock and scan joins, and placement

package require json

source flow/clock_source.tcl
source flow/regions.tcl
source flow/unloaded.tcl
source flow/stage_reports.tcl

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(START_DB)
set ::clock_tree_built 1
source flow/read_constraints.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(TREE_LAYERS)
set_global_routing_layer_adjustment $::env(ECO_SIGNAL_LAYERS) $::env(LAYER_ADJUSTMENT)
foreach scene {slow fast} {
  read_spef -corner $scene $::env(START_SPEF)
}
puts [format "Start database: worst setup slack %.1f ps, worst hold slack %.1f ps" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(ECO_REPORTS)

set file [open $::env(ECO_PLAN)]
set plan [json::json2dict [read $file]]
close $file

# Start state
# Cells by name with master and place, and every net's pins, so that the
# removed cells and the nets whose pins changed can be listed at the end.
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

proc net_pins { net } {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  foreach term [$net getBTerms] {
    lappend pins [$term getName]
  }
  return [lsort $pins]
}

set start_nets {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set start_nets [$net getName] [net_pins $net]
  }
}

# The global router follows every change from here on, so that the routing
# stage finds guides for the new and changed nets.
global_route -start_incremental

# Nets of the patch
# The plan gives names as the netlists print them, and the database escapes
# the brackets of bus bits.
proc escaped { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_net { name } {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if { $net == "NULL" } {
    set net [$block findNet [escaped $name]]
  }
  return $net
}

proc find_inst { name } {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    set inst [$block findInst [escaped $name]]
  }
  return $inst
}

# An input port reaches the logic through the buffer that the flow put on it,
# and sign-off's port_buffers rule wants it so. A patch load that the plan
# hangs on an input port's net goes on that buffer's output instead, which
# carries the same value.
proc port_buffer_output { net } {
  set input 0
  foreach term [$net getBTerms] {
    if { [$term getIoType] == "INPUT" } {
      set input 1
    }
  }
  if { !$input } {
    return $net
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if { [$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
          return [$out getNet]
        }
      }
    }
  }
  return $net
}

proc plan_net { reference } {
  set block [ord::get_db_block]
  if { [dict exists $reference db] } {
    set net [find_net [dict get $reference db]]
    if { $net == "NULL" } {
      utl::error FLW 101 "The plan names net [dict get $reference db], which the database lacks"
    }
    return [port_buffer_output $net]
  }
  set name [dict get $reference new]
  set net [$block findNet $name]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc find_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 102 "No master $name"
  }
  return $master
}

# Copied cones
set new_cells {}
foreach cell [dict get $plan cells] {
  set inst [odb::dbInst_create $block [find_master [dict get $cell master]] [dict get $cell name]]
  if { $inst == "NULL" } {
    utl::error FLW 103 "Cell [dict get $cell name] exists already"
  }
  dict for {pin reference} [dict get $cell pins] {
    [$inst findITerm $pin] connect [plan_net $reference]
  }
  lappend new_cells $inst
}

# New registers, as scan flops
# Every DFFHQN becomes the SDFH of the same drive and threshold, as at the
# release's scan swap. The clock and scan pins are joined below.
set new_flops {}
set flop_region {}
foreach register [dict get $plan registers] {
  set name [dict get $register name]
  set master_name [dict get $register master]
  if { ![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt] } {
    utl::error FLW 104 "New register $name is a $master_name, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [find_master SDFH${drive}_ASAP7_75t_$vt] [escaped $name]]
  dict for {pin reference} [dict get $register pins] {
    if { [dict exists $reference clock] } {
      set clock [dict get $reference clock]
      if { ![regexp {^gclk_r([0-5])$} $clock -> region] } {
        utl::error FLW 105 "New register $name is clocked by $clock, not by a region clock"
      }
      dict set flop_region [escaped $name] gate_r$region
      continue
    }
    [$inst findITerm $pin] connect [plan_net $reference]
  }
  lappend new_flops $inst
  lappend new_cells $inst
}
if { [llength [dict get $plan removed_registers]] > 0 } {
  utl::error FLW 106 "The plan removes registers: [dict get $plan removed_registers]"
}

# Changed roots
foreach entry [dict get $plan rewire] {
  set inst [find_inst [dict get $entry instance]]
  if { $inst == "NULL" } {
    utl::error FLW 107 "No instance [dict get $entry instance] to rewire"
  }
  set term [$inst findITerm [dict get $entry pin]]
  $term disconnect
  $term connect [plan_net [dict get $entry net]]
}

# Start cells that only the changed cones used
set removed {}
set candidates [dict keys $start_cells]
while { [llength $candidates] > 0 } {
  set next {}
  foreach name $candidates {
    set inst [$block findInst $name]
    if { $inst == "NULL" || ![cell_without_load $inst] } {
      continue
    }
    set master_name [[$inst getMaster] getName]
    if { [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} $master_name] } {
      utl::error FLW 108 "Register $name has no load after the patch"
    }
    lappend removed [list $name $master_name]
    set nets {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        lappend nets $net
      }
    }
    odb::dbInst_destroy $inst
    foreach net [lsort -unique $nets] {
      if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
        odb::dbNet_destroy $net
        continue
      }
      foreach term [$net getITerms] {
        if { [$term isOutputSignal] } {
          lappend next [[$term getInst] getName]
        }
      }
    }
  }
  set candidates [lsort -unique $next]
}
puts "ECO patch: [llength $new_cells] cells added ([llength $new_flops] registers), [llength $removed] start cells removed"

# Trim output taps
# The trim output nets carry the skew matrix's wire-bound taps, so a trim
# output may take one new gate input and no more. The patch may hang its
# gates on the flop's output or on any buffer or inverter behind it, so each
# new load in that tree moves to the flop's own output, or, where the output
# has several, onto one inverter beside the flop. An XOR or XNOR whose input
# then sees the other polarity swaps to its twin, and any other such load
# takes a second inverter.
set inverter_master [find_master INVx1_ASAP7_75t_R]
set taps {}
set tap_cells 0
set swapped_gates 0

proc single_input { inst } {
  set inputs {}
  foreach term [$inst getITerms] {
    if { [$term isInputSignal] } {
      lappend inputs $term
    }
  }
  return $inputs
}

# the XOR or XNOR of the other polarity, or an empty string
proc twin_master { inst } {
  set name [[$inst getMaster] getName]
  if { [regexp {^XOR2(x.*)$} $name -> rest] } {
    return [find_master XNOR2$rest]
  }
  if { [regexp {^XNOR2(x.*)$} $name -> rest] } {
    return [find_master XOR2$rest]
  }
  return ""
}

# Moves a load to a net of the wanted polarity, or returns 0
proc move_load { term polarity wanted net } {
  if { $polarity != $wanted } {
    set twin [twin_master [$term getInst]]
    if { $twin == "" } {
      return 0
    }
    [$term getInst] swapMaster $twin
    incr ::swapped_gates
  }
  $term disconnect
  $term connect $net
  return 1
}

foreach flop [$block getInsts] {
  if { ![string match {trim/lane*trim_out*} [$flop getName]] || ![string match SDF* [[$flop getMaster] getName]] } {
    continue
  }
  set output [[$flop findITerm QN] getNet]

  # the flop's buffer and inverter tree, each net with its polarity to QN
  set family [list [list $output 0]]
  set new_loads {}
  for { set index 0 } { $index < [llength $family] } { incr index } {
    lassign [lindex $family $index] net polarity
    foreach term [$net getITerms] {
      if { ![$term isInputSignal] } {
        continue
      }
      set inst [$term getInst]
      if { [lsearch -exact $new_cells $inst] >= 0 } {
        lappend new_loads [list $term $polarity]
        continue
      }
      set master_name [[$inst getMaster] getName]
      if { [regexp {^(BUF|INV)} $master_name] && [llength [single_input $inst]] == 1 } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
            lappend family [list [$out getNet] [expr { [string match INV* $master_name] ? 1 - $polarity : $polarity }]]
          }
        }
      }
    }
  }
  if { [llength $new_loads] == 0 } {
    continue
  }
  if { [llength $new_loads] == 1 && [move_load {*}[lindex $new_loads 0] 0 $output] } {
    continue
  }

  set name "eco_trim_tap_$tap_cells"
  set tap [odb::dbInst_create $block $inverter_master $name]
  set true_net [odb::dbNet_create $block "${name}_net"]
  [$tap findITerm A] connect $output
  [$tap findITerm Y] connect $true_net
  lappend new_cells $tap
  lappend taps [list $tap $flop]
  incr tap_cells
  set inverted_net ""
  foreach entry $new_loads {
    lassign $entry term polarity
    if { [move_load $term $polarity 1 $true_net] } {
      continue
    }
    if { $inverted_net == "" } {
      set second [odb::dbInst_create $block $inverter_master "${name}_inverted"]
      set inverted_net [odb::dbNet_create $block "${name}_inverted_net"]
      [$second findITerm A] connect $true_net
      [$second findITerm Y] connect $inverted_net
      lappend new_cells $second
      incr tap_cells
    }
    $term disconnect
    $term connect $inverted_net
  }
}
puts "ECO patch: $tap_cells inverters on trim outputs and $swapped_gates XOR gates swapped to their twins,\
  so that each trim output has one new load"

# First places
# Each new cell goes to the mean place of the start cells and ports that it
# connects to. Cells joined only to new cells follow in later rounds.
proc term_point { term } {
  if { [string match *dbBTerm* $term] } {
    set box [$term getBBox]
  } else {
    set box [[$term getInst] getBBox]
  }
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set placed {}
foreach entry $taps {
  lassign $entry tap flop
  $tap setLocation {*}[$flop getLocation]
  $tap setPlacementStatus PLACED
  dict set placed $tap 1
}
for { set round 0 } { $round < 8 } { incr round } {
  set progress 0
  foreach inst $new_cells {
    if { [dict exists $placed $inst] } {
      continue
    }
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if { $other_inst == $inst } {
          continue
        }
        if { [lsearch -exact $new_cells $other_inst] >= 0 && ![dict exists $placed $other_inst] } {
          continue
        }
        lassign [term_point $other] x y
        lappend xs $x
        lappend ys $y
      }
      foreach other [$net getBTerms] {
        lassign [term_point $other] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if { [llength $xs] == 0 } {
      continue
    }
    set x [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }]
    set y [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
    incr progress
  }
  if { $progress == 0 } {
    break
  }
}
foreach inst $new_cells {
  if { ![dict exists $placed $inst] } {
    utl::error FLW 109 "[$inst getName] connects to nothing placed"
  }
}

# Each new flop then moves beside the nearest flop of its own region tree,
# whose leaf net it joins below, and the new gates are placed again around it.
set region_flops {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $new_flops $inst] >= 0 || ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set region [clock_region [$inst findITerm CLK]]
  if { $region != "" } {
    dict lappend region_flops $region $inst
  }
}

proc distance { a b } {
  lassign [term_point [$a findITerm CLK]] ax ay
  lassign [term_point [$b findITerm CLK]] bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

proc nearest_flop { inst candidates } {
  set nearest ""
  set best 0
  foreach other $candidates {
    set gap [distance $inst $other]
    if { $nearest == "" || $gap < $best } {
      set nearest $other
      set best $gap
    }
  }
  return [list $nearest $best]
}

foreach inst $new_flops {
  lassign [nearest_flop $inst [dict get $region_flops [dict get $flop_region [$inst getName]]]] nearest gap
  $inst setLocation {*}[$nearest getLocation]
}
for { set round 0 } { $round < 8 } { incr round } {
  foreach inst $new_cells {
    if { [lsearch -exact $new_flops $inst] >= 0 || [lsearch -exact -index 0 $taps $inst] >= 0 } {
      continue
    }
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
        continue
      }
      foreach other [$net getITerms] {
        if { [$other getInst] != $inst } {
          lassign [term_point $other] x y
          lappend xs $x
          lappend ys $y
        }
      }
      foreach other [$net getBTerms] {
        lassign [term_point $other] x y
        lappend xs $x
        lappend ys $y
      }
    }
    $inst setLocation [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }] \
      [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
  }
}

# Clock joins
# A new flop joins the leaf net of the nearest flop behind its own region
# gate, and its scan enable the net of that flop's SE.
set repair_cells {}
set clock_joins {}
foreach inst $new_flops {
  set region [dict get $flop_region [$inst getName]]
  lassign [nearest_flop $inst [dict get $region_flops $region]] nearest best
  set leaf [[$nearest findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
  lappend clock_joins [list [$inst getName] $region [$leaf getName] [$nearest getName] [expr { $best / double($dbu) }]]
}

# Scan joins
# A new flop joins a chain of its own region between two of the stitch's
# chain units: the hop from flop A's QN to flop B's SI, where B is not the
# second stage of a synchronizer behind A. The hop that the flop lengthens
# least is taken. Hold buffers on the hop stay between A and the new flop.
proc driving_flop { term } {
  set net [$term getNet]
  for { set depth 0 } { $depth < 16 && $net != "NULL" } { incr depth } {
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver $other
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
    foreach other [$inst getITerms] {
      if { [$other isInputSignal] } {
        lappend inputs $other
      }
    }
    if { [llength $inputs] != 1 } {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set scan_joins {}
foreach inst $new_flops {
  set region [dict get $flop_region [$inst getName]]
  set best_hop ""
  set best 0
  foreach flop_b [concat [dict get $region_flops $region] $new_flops] {
    if { $flop_b == $inst } {
      continue
    }
    if { [lsearch -exact $new_flops $flop_b] >= 0 && [[$flop_b findITerm SI] getNet] == "NULL" } {
      continue
    }
    set flop_a [driving_flop [$flop_b findITerm SI]]
    if { $flop_a == "" } {
      continue
    }
    if { [lsearch -exact $new_flops $flop_a] < 0 && [clock_region [$flop_a findITerm CLK]] != $region } {
      continue
    }
    if { [driving_flop [$flop_b findITerm D]] == $flop_a } {
      continue
    }
    set cost [expr { [distance $inst $flop_a] + [distance $inst $flop_b] - [distance $flop_a $flop_b] }]
    if { $best_hop == "" || $cost < $best } {
      set best_hop [list $flop_a $flop_b]
      set best $cost
    }
  }
  if { $best_hop == "" } {
    utl::error FLW 110 "No scan hop in $region for [$inst getName]"
  }
  lassign $best_hop flop_a flop_b
  set hop_net [[$flop_b findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  if { $output == "NULL" } {
    set output [odb::dbNet_create $block "[$inst getName]_scan"]
    [$inst findITerm QN] connect $output
  }
  [$flop_b findITerm SI] disconnect
  [$flop_b findITerm SI] connect $output
  [$inst findITerm SI] connect $hop_net
  lappend scan_joins [list [$inst getName] [$flop_a getName] [$flop_b getName] [expr { $best / double($dbu) }]]
}

# Legal places
# The fill comes out while the new cells are legalized with every start cell
# locked, and each filler that no new cell covers goes back under its own
# name and place.
proc legalize { } {
  global block new_cells fill_removed
  set fill_out {}
  foreach inst [$block getInsts] {
    if { [string match FILLER* [[$inst getMaster] getName]] } {
      lappend fill_out [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
    }
  }

  set unlocked {}
  foreach inst [$block getInsts] {
    if { [lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend unlocked $inst
    }
  }
  # A new cell that abuts a start cell can cover the access points of the
  # start cell's pins while their nets keep their wires, and the router then
  # stops on such a pin (DRT-1231). In run eco3 that happened twice in one
  # trim lane, so each new cell keeps one site clear on either side.
  set names {}
  foreach inst $new_cells {
    lappend names [$inst getName]
  }
  set_placement_padding -instances [get_cells $names] -left 1 -right 1
  detailed_placement
  foreach inst $unlocked {
    $inst setPlacementStatus PLACED
  }

  set rows {}
  foreach cell $new_cells {
    set box [$cell getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  foreach entry $fill_out {
    lassign $entry name master_name location orient
    set master [find_master $master_name]
    lassign $location x y
    set covered 0
    if { [dict exists $rows $y] } {
      foreach span [dict get $rows $y] {
        if { $x + [$master getWidth] > [lindex $span 0] && $x < [lindex $span 1] } {
          set covered 1
          break
        }
      }
    }
    if { $covered } {
      lappend fill_removed $name
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}

proc changed_nets { } {
  global block start_nets
  set changed {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    if { ![dict exists $start_nets $name] || [dict get $start_nets $name] != [net_pins $net] } {
      lappend changed $name
    }
  }
  return [lsort $changed]
}

set fill_removed {}
legalize
global_route -end_incremental -congestion_report_file $reports/1_insert_congestion.rpt

# Parasitics for the repair
# The nets whose pins changed are estimated from their global routes, and
# every other net keeps the release's extraction.
set file [open $reports/eco_nets_placed.txt w]
puts $file [join [changed_nets] \n]
close $file
puts [exec python3 $::env(ECO_SOURCE)/spef_filter.py $::env(START_SPEF) $reports/eco_nets_placed.txt \
  $::env(ECO_BUILD)/start_unchanged.spef]
estimate_parasitics -global_routing
foreach scene {slow fast} {
  read_spef -corner $scene $::env(ECO_BUILD)/start_unchanged.spef
}
puts [format "Patched and placed: worst setup slack %.1f ps, worst hold slack %.1f ps" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 10 -format end

# Repair of the new nets and paths
# Every start cell and net is marked do-not-touch, so that the repairs size
# and buffer only what the patch brought.
global_route -start_incremental
foreach inst [$block getInsts] {
  if { [dict exists $start_cells [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if { [dict exists $start_nets [$net getName]] } {
    $net setDoNotTouch 1
  }
}
repair_design -verbose
repair_timing -setup -setup_margin $::env(ECO_REPAIR_SETUP_MARGIN) -verbose

# The hold repair buffers in front of a load pin, and it skips a load whose
# cell is do-not-touch, so the start cells that load new nets are released
# for it. It adds buffers only and resizes none.
foreach net [$block getNets] {
  if { [dict exists $start_nets [$net getName]] } {
    continue
  }
  foreach term [$net getITerms] {
    if { [$term isInputSignal] } {
      [$term getInst] setDoNotTouch 0
    }
  }
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
foreach inst [$block getInsts] {
  if { ![dict exists $start_cells [$inst getName]] && [lsearch -exact $new_cells $inst] < 0 } {
    lappend new_cells $inst
    lappend repair_cells [$inst getName]
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
puts "ECO repair: [llength $repair_cells] cells added"
puts [format "After the repair: worst setup slack %.1f ps, worst hold slack %.1f ps" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end

legalize
global_route -end_incremental -congestion_report_file $reports/1_insert_congestion_repaired.rpt

# Moved start cells
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 1] != [$inst getLocation] } {
    lappend moved $name
  }
}
if { [llength $moved] > 0 } {
  utl::error FLW 111 "Start cells moved: [lrange $moved 0 9]"
}

# Lists for the frozen check and the routing stage
set file [open $reports/eco_cells.txt w]
foreach inst $new_cells {
  puts $file "added [$inst getName] [[$inst getMaster] getName]"
}
foreach entry $removed {
  puts $file "removed [lindex $entry 0] [lindex $entry 1]"
}
foreach name $fill_removed {
  puts $file "fill_removed $name"
}
foreach entry $clock_joins {
  puts $file "clock [join $entry { }]"
}
foreach entry $scan_joins {
  puts $file "scan [join $entry { }]"
}
close $file

set changed_nets [changed_nets]
set file [open $reports/eco_nets.txt w]
puts $file [join $changed_nets \n]
close $file

puts "ECO insertion: [llength $new_cells] cells added, [llength $removed] start cells removed,\
  [llength $fill_removed] fill cells covered, [llength $changed_nets] nets with changed pins"
foreach entry $clock_joins {
  puts "Clock join: [lindex $entry 0] ([lindex $entry 1]) to [lindex $entry 2], beside [lindex $entry 3], [format %.1f [lindex $entry 4]] um"
}
foreach entry $scan_joins {
  puts "Scan join: [lindex $entry 0] between [lindex $entry 1] and [lindex $entry 2], [format %.1f [lindex $entry 3]] um longer"
}
write_db $::env(ECO_BUILD)/1_insert.odb
