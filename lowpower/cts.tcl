# Clock stage of release 1.4
#
# Release 1.1's clock stage (flow/cts.tcl, held by its stage key) with larger
# leaf clusters and the SRAM clocks early by a planned offset.

set flow_dir [file dirname [info script]]/../flow
source $flow_dir/stage_reports.tcl
source $flow_dir/hold_repair.tcl

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(BUILD_DIR)/6_detail_place.odb
source $flow_dir/read_constraints.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# Clock buffer on a net of our own
# The buffer is created, placed and wired in the database directly, since
# insert_buffer renames what it creates. Its net must not share its name,
# because a SPEF reader takes the net's node NAME:1 for pin 1 of the cell.
proc insert_clock_buffer { name master input loads x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  $buffer setSourceType TIMING
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

# Input pins of the cells on a net
proc net_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] || [$iterm isClocked] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# Macro clock pins
# The tree builder puts the macros on trees of their own, which clocks the
# memories well before the flops around them. Their clock pins are taken off
# here and hung on their own region's tree once it is built.
set macro_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isClocked] && [$iterm getNet] != "NULL" } {
      lappend macro_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}

# Trunk
# One buffer beside the core_clk pin drives the six region gates, which the
# floorplan fixed next to it.
set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}
set gates [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } $gates]

set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_net [[$block findBTerm core_clk] getNet]
insert_clock_buffer clock_trunk $::env(TRUNK_BUFFER) $port_net [net_loads $port_net] \
  [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }] [[$block getCoreArea] yMin]
detailed_placement

# Region trees
# The gated nets and the other clocks are listed for the tree builder, so
# that the trunk is not buffered again. Each branch of an H-tree takes at
# most the unbalance ratio of its sinks, and R0 has three quarters of its
# flops in the north-east. At the default ratio of 0.6 its west branch took
# leaves from the far east, up to 90 um away and some 45 ps late.
set tree_nets {}
foreach gate $gates {
  lappend tree_nets [[$gate findITerm GCLK] getNet]
}
foreach port {adc_clk_a adc_clk_b pclk} {
  lappend tree_nets [[$block findBTerm $port] getNet]
}
#
# Left to itself the tree builder picks clusters of 10 sinks, which in
# release 1.2 gave 541 leaf buffers of BUFx8 to BUFx12 for 4,174 sinks. The
# leaves take LEAF_CLUSTER_SIZE sinks within LEAF_CLUSTER_DIAMETER um here.
clock_tree_synthesis -clk_nets [lmap net $tree_nets { $net getName }] \
  -buf_list $::env(CTS_BUFFERS) -root_buf $::env(TRUNK_BUFFER) \
  -sink_clustering_enable -clustering_unbalance_ratio 0.9 \
  -sink_clustering_size $::env(LEAF_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(LEAF_CLUSTER_DIAMETER) \
  -dont_use_dummy_load -repair_clock_nets

# Gate drivers
# Each gate drives a strong buffer beside it. On its own the ICGx2 gave the
# long wire to the root of its tree a 107 ps slew and cost every region
# 25 ps. The drivers go in after the tree, because the tree builder moves a
# driver that it finds on its net to the root of the tree.
foreach gate $gates {
  set region [lindex [split [$gate getName] /] 0]
  set gated [[$gate findITerm GCLK] getNet]
  lassign [$gate getLocation] x y
  insert_clock_buffer ${region}_driver $::env(GATE_BUFFER) $gated [net_loads $gated] $x $y
}

# Buffers of the tree below a net
proc tree_buffers { net } {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
      lappend found $inst {*}[tree_buffers [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

proc clocked_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { [$iterm isClocked] } {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

# Buffers that drive flops or macros and no other buffer
proc leaf_buffers { net } {
  set leaves {}
  foreach inst [tree_buffers $net] {
    set output [[$inst findITerm Y] getNet]
    if { [llength [clocked_pins $output]] == [llength [net_loads $output]] } {
      lappend leaves $inst
    }
  }
  return $leaves
}

proc nearest { insts x y } {
  set best ""
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr { abs($inst_x - $x) + abs($inst_y - $y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

proc mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [latest_arrival $pin] }]
  }
  return [expr { $sum / [llength $pins] }]
}

proc leaf_arrival { leaf } {
  return [mean_arrival [clocked_pins [[$leaf findITerm Y] getNet]]]
}

proc median_arrival { net } {
  set arrivals {}
  foreach leaf [leaf_buffers $net] {
    foreach pin [clocked_pins [[$leaf findITerm Y] getNet]] {
      lappend arrivals [latest_arrival $pin]
    }
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr { [llength $arrivals] / 2 }]]
}

proc estimate_buffer_nets { buffer } {
  foreach iterm [list [$buffer findITerm A] [$buffer findITerm Y]] {
    est::estimate_parasitic_net [get_nets [[$iterm getNet] getName]]
  }
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc remove_clock_buffer { buffer } {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads [net_loads $output]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  foreach iterm $loads {
    $iterm connect $input
  }
  est::estimate_parasitic_net [get_nets [$input getName]]
}

# Delay buffers ahead of a pin, beside its cell, added or taken away one at a
# time for as long as each step brings the measured arrival nearer the target
proc pad_to { iterm measure target prefix } {
  global delay_index
  lassign [[$iterm getInst] getLocation] x y
  set error [expr { [{*}$measure] - $target }]
  while { $error > 0 } {
    set buffer [net_driver [$iterm getNet]]
    if { $buffer == "" || ![string match ${prefix}_* [$buffer getName]] } {
      break
    }
    remove_clock_buffer $buffer
    set next [expr { [{*}$measure] - $target }]
    if { abs($next) >= abs($error) } {
      set buffer [insert_clock_buffer ${prefix}_$delay_index $::env(DELAY_BUFFER) [$iterm getNet] [list $iterm] $x $y]
      incr delay_index
      estimate_buffer_nets $buffer
      return
    }
    set error $next
  }
  while { $error < 0 } {
    set buffer [insert_clock_buffer ${prefix}_$delay_index $::env(DELAY_BUFFER) [$iterm getNet] [list $iterm] $x $y]
    incr delay_index
    estimate_buffer_nets $buffer
    set next [expr { [{*}$measure] - $target }]
    if { abs($next) >= abs($error) } {
      remove_clock_buffer $buffer
      return
    }
    set error $next
  }
}
set delay_index 0

# Sinks on branch nets
# The tree builder hangs a few flops on the branch nets, where they come
# 40 ps early. Each moves to the nearest leaf of its tree.
foreach net $tree_nets {
  set leaves [leaf_buffers $net]
  foreach inst [tree_buffers $net] {
    set output [[$inst findITerm Y] getNet]
    if { $inst in $leaves } {
      continue
    }
    foreach iterm [net_loads $output] {
      if { [$iterm isClocked] } {
        lassign [$iterm getAvgXY] found x y
        set leaf [nearest $leaves $x $y]
        $iterm disconnect
        $iterm connect [[$leaf findITerm Y] getNet]
      }
    }
  }
}

# Leaf placement
# The tree builder leaves a leaf buffer at a branch point of its H-tree, which
# can lie 35 um from its flops. In run full1 such a leaf net of R4, routed on
# the signal layers, gave the capture write-data flops 98 ps of slew at SS.
# Each leaf moves to the median of its sinks, so that the long wire is the
# branch above it, which routes on the tree layers.
proc median_location { iterms } {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  # An even count takes the mean of the two middle values, so that a driver
  # of two far loads stands between them rather than on one of them.
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set upper [expr { [llength $xs] / 2 }]
  set lower [expr { ([llength $xs] - 1) / 2 }]
  return [list [expr { ([lindex $xs $lower] + [lindex $xs $upper]) / 2 }] \
    [expr { ([lindex $ys $lower] + [lindex $ys $upper]) / 2 }]]
}

set moved_leaves 0
foreach net $tree_nets {
  foreach leaf [leaf_buffers $net] {
    lassign [median_location [net_loads [[$leaf findITerm Y] getNet]]] x y
    set master [$leaf getMaster]
    $leaf setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
    incr moved_leaves
  }
}
puts "Leaf buffers placed at the median of their sinks: $moved_leaves"

# Macro buffers
# A memory clock pin loads 25 fF, as much as forty flops, and may lie 90 um
# from the nearest leaf of its tree. Each one gets a buffer of its own beside
# it, and a second buffer drives the wire to that one from the branch one
# level above the nearest leaf. At placement estimates that brings the macro
# in a little early, and the leaf padding below brings it to the flops.
set index 0
foreach entry $macro_pins {
  lassign $entry iterm root_name
  lassign [$iterm getAvgXY] found x y
  set leaf [nearest [leaf_buffers [$block findNet $root_name]] $x $y]
  set parent [net_driver [[$leaf findITerm A] getNet]]
  if { [string match BUF* [[$parent getMaster] getName]] } {
    set feed [[$parent findITerm A] getNet]
    lassign [$parent getLocation] feed_x feed_y
  } else {
    set feed [[$leaf findITerm A] getNet]
    lassign [$leaf getLocation] feed_x feed_y
  }
  set wire [insert_clock_buffer clock_macro_wire_$index $::env(TRUNK_BUFFER) $feed {} $feed_x $feed_y]
  insert_clock_buffer clock_macro_$index $::env(TRUNK_BUFFER) [[$wire findITerm Y] getNet] [list $iterm] $x $y
  incr index
}
detailed_placement
set_propagated_clock [all_clocks]

# Branch buffers far from their loads
# A branch buffer can also stand far from the leaves below it (run full1: an
# R0 branch drove 21 leaves 40 um away, at 95 ps once routed). With the design
# routed globally, the driver of each tree net whose slowest load passes
# 60 ps at SS moves to the median of its loads, and this repeats while any
# such net is left, up to eight passes. A driver that already stands there is
# sized up instead. The first run must settle every branch, since only the
# padding after it balances them (run lp7: repeaters added in the second run
# left R0 15 ps later than the other regions).
# It runs again once padding and sizing have loaded the branches, and then
# moves a driver only when the largest size is not enough, because a move at
# that point upsets the balance: moving the R4 root and a branch below it
# took R4's spread from 27 to 53 ps. Moving every branch buffer this way instead took the
# insertion to 375 ps.
source $flow_dir/clock_slew.tcl

# A driver already at the largest size that its loads still slow down
# shares them with a twin of the same size, fed from the same net. The loads
# are halved across the longer side of their spread, and each buffer stands
# at the median of its half.
set split_index 0
proc split_branch { driver loads } {
  global split_index
  set points {}
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    lappend points [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] $iterm]
  }
  set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
  set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
  set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1 }]
  set points [lsort -integer -index $axis $points]
  set half [expr { [llength $points] / 2 }]
  set moved [lmap point [lrange $points 0 [expr { $half - 1 }]] { lindex $point 2 }]
  set kept [lmap point [lrange $points $half end] { lindex $point 2 }]

  set master [$driver getMaster]
  lassign [median_location $moved] x y
  set twin [insert_clock_buffer clock_split_$split_index [$master getName] [[$driver findITerm A] getNet] $moved \
    [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]]
  incr split_index
  lassign [median_location $kept] x y
  $driver setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  return $twin
}

# Upper branches
# A driver of a few loads stands between far branches (R0 spans the die
# from west to east). Moving it or giving it a twin only moves the long wire
# onto the net that feeds it, so it is sized up where it stands, and at the
# largest size each of its loads is fed through a repeater halfway along.
# Every load gets one, near or far, so that its branches stay equal.
set repeat_index 0
proc repeat_loads { driver loads } {
  global repeat_index
  set box [$driver getBBox]
  set driver_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set driver_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set master [[ord::get_db] findMaster [lindex $::env(LEAF_BUFFERS) end]]
  set output [[$driver findITerm Y] getNet]
  set repeaters {}
  foreach iterm $loads {
    set load_box [[$iterm getInst] getBBox]
    set load_x [expr { ([$load_box xMin] + [$load_box xMax]) / 2 }]
    set load_y [expr { ([$load_box yMin] + [$load_box yMax]) / 2 }]
    set x [expr { ($load_x + $driver_x) / 2 - [$master getWidth] / 2 }]
    set y [expr { ($load_y + $driver_y) / 2 - [$master getHeight] / 2 }]
    lappend repeaters [insert_clock_buffer clock_repeat_$repeat_index [$master getName] $output [list $iterm] $x $y]
    incr repeat_index
  }
  return $repeaters
}

proc place_branch_buffers { may_move passes } {
  for { set pass 1 } { $pass <= $passes } { incr pass } {
    clock_global_route
    set slow_nets [slow_clock_nets 60.0]
    puts "Branch pass $pass: [llength $slow_nets] tree nets over 60 ps"
    if { [llength $slow_nets] == 0 } {
      break
    }
    foreach entry $slow_nets {
      lassign $entry driver loads slew
      lassign [median_location $loads] x y
      set master [$driver getMaster]
      set box [$driver getBBox]
      set offset [expr { abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y) }]
      set sizes $::env(LEAF_BUFFERS)
      set next [expr { [lsearch $sizes [$master getName]] + 1 }]
      set stays [expr { !$may_move || $offset < 3 * [[ord::get_db_block] getDbUnitsPerMicron] }]
      set few [expr { [llength $loads] <= 4 }]
      if { ![string match BUF* [$master getName]] } {
        puts [format "  %s is a region gate and stays, %.1f ps for its %d loads" [$driver getName] $slew [llength $loads]]
      } elseif { ($stays || $few) && $next > 0 && $next < [llength $sizes] } {
        replace_cell [$driver getName] [lindex $sizes $next]
        puts [format "  %s sized up to %s for its %d loads, %.1f ps" [$driver getName] [lindex $sizes $next] [llength $loads] $slew]
      } elseif { $few && $next == [llength $sizes] } {
        set repeaters [repeat_loads $driver $loads]
        puts [format "  %s at the largest size feeds %d of its %d loads through repeaters, %.1f ps" [$driver getName] \
          [llength $repeaters] [llength $loads] $slew]
      } elseif { $stays && $next == [llength $sizes] } {
        set twin [split_branch $driver $loads]
        puts [format "  %s at the largest size split with %s over its %d loads, %.1f ps" [$driver getName] \
          [$twin getName] [llength $loads] $slew]
      } else {
        $driver setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
        puts [format "  %s moved to its %d loads, %.1f ps" [$driver getName] [llength $loads] $slew]
      }
    }
    detailed_placement
  }
}
place_branch_buffers 1 8
estimate_parasitics -placement

# Macro clock offset
# Each SRAM clock is planned MACRO_CLOCK_OFFSET ps at SS ahead of the median
# sink of its tree, so that the clock pays for part of the 50 ps hold time
# at the SRAM pins instead of hold buffers. Where the macro still comes
# later than that, its wire buffer is fed one level higher in the tree, up
# to the gate driver's net, and stands beside the driver of its new feed.
# A late macro on an ADC clock port loses its wire buffer. On a region tree
# that would hang the long wire on the gate driver and slow the whole region
# (25 ps on R4), so a macro late at the top of its tree stays late. The leaf
# padding below then brings each early macro back to the offset.
set macro_offset $::env(MACRO_CLOCK_OFFSET)
set macro_buffers {}
foreach inst [$block getInsts] {
  if { [string match clock_macro_\[0-9\]* [$inst getName]] } {
    lappend macro_buffers $inst
  }
}
proc tree_root_net { buffer } {
  global tree_nets
  set net [[$buffer findITerm A] getNet]
  while { [lsearch -exact $tree_nets $net] < 0 } {
    set driver [net_driver $net]
    if { $driver == "" || ![string match BUF* [[$driver getMaster] getName]] } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}
foreach buffer $macro_buffers {
  set wire [net_driver [[$buffer findITerm A] getNet]]
  set target [expr { [median_arrival [tree_root_net $buffer]] - $macro_offset }]
  while { [leaf_arrival $buffer] > $target } {
    set feed [[$wire findITerm A] getNet]
    set above [net_driver $feed]
    if { $above == "" || ![string match BUF* [[$above getMaster] getName]] || [string match *_driver [$above getName]] } {
      break
    }
    set feed [[$above findITerm A] getNet]
    [$wire findITerm A] disconnect
    [$wire findITerm A] connect $feed
    lassign [[net_driver $feed] getLocation] x y
    $wire setLocation $x $y
    estimate_buffer_nets $wire
    estimate_parasitics -placement
  }
  if { [leaf_arrival $buffer] > $target && [net_driver [[$wire findITerm A] getNet]] == "" } {
    remove_clock_buffer $wire
    estimate_parasitics -placement
  }
  puts [format "  %s fed from %s, %.1f ps against a target of %.1f ps" [$buffer getName] \
    [[[$buffer findITerm A] getNet] getName] [leaf_arrival $buffer] $target]
}

# Region trees behind their SRAMs
# A macro fed from the top of its region tree still comes only 10 to 20 ps
# ahead of the flops, so the region's own tree is delayed instead, by delay
# buffers at its root, until its latest macro lies the offset ahead of its
# median flop. The common insertion target below then moves every region
# alike.
foreach net $tree_nets {
  set late -1e9
  foreach buffer $macro_buffers {
    if { [tree_root_net $buffer] == $net && [net_driver [[$buffer findITerm A] getNet]] != "" } {
      set late [expr { max($late, [leaf_arrival $buffer] - ([median_arrival $net] - $macro_offset)) }]
    }
  }
  if { $late <= 0 } {
    continue
  }
  foreach iterm [net_loads $net] {
    set feed [[[$iterm getInst] findITerm Y] getNet]
  }
  set roots {}
  foreach iterm [net_loads $feed] {
    if { ![string match clock_macro_* [[$iterm getInst] getName]] } {
      lappend roots $iterm
    }
  }
  lassign [[[lindex $roots 0] getInst] getLocation] x y
  set target [expr { [median_arrival $net] + $late }]
  while { [median_arrival $net] < $target - 5.0 } {
    set buffer [insert_clock_buffer clock_delay_$delay_index $::env(DELAY_BUFFER) $feed $roots $x $y]
    incr delay_index
    estimate_buffer_nets $buffer
    estimate_parasitics -placement
    set feed [[$buffer findITerm Y] getNet]
  }
  puts [format "  %s: tree median %.1f ps for a target of %.1f ps" [$net getName] [median_arrival $net] $target]
}

# ADC clock trees
# A FIFO write clock hangs on its ADC clock port by a single buffer, and its
# flops' tree is only 5 to 8 ps wide, so the write side takes a larger
# offset, MACRO_CLOCK_OFFSET_ADC, within the same 80 ps. The tree's root is
# delayed until its median flop lies that far behind the SRAM clock.
set adc_offset $::env(MACRO_CLOCK_OFFSET_ADC)
set macro_offsets {}
foreach buffer $macro_buffers {
  set feed [[$buffer findITerm A] getNet]
  if { [net_driver $feed] != "" } {
    dict set macro_offsets $buffer $macro_offset
    continue
  }
  dict set macro_offsets $buffer $adc_offset
  foreach iterm [net_loads $feed] {
    if { [$iterm getInst] ni $macro_buffers } {
      set root $iterm
    }
  }
  pad_to $root [list median_arrival $feed] [expr { [leaf_arrival $buffer] + $adc_offset }] clock_delay
  puts [format "  %s: tree median %.1f ps, SRAM clock %.1f ps" [$feed getName] [median_arrival $feed] [leaf_arrival $buffer]]
}
detailed_placement
estimate_parasitics -placement

# Leaf padding
# Leaves with few sinks, short wires or a light branch come early, up to
# 50 ps before the bulk of their tree, and each such leaf is padded towards
# the median sink of its tree. A macro buffer counts as a leaf.
set medians {}
foreach net $tree_nets {
  set median [median_arrival $net]
  foreach leaf [leaf_buffers $net] {
    if { $leaf in $macro_buffers } {
      dict set medians $leaf [expr { $median - [dict get $macro_offsets $leaf] }]
    } else {
      dict set medians $leaf $median
    }
  }
}
# The padding is placed on top of its leaf and moves in legalization, so a
# second pass after legalization corrects it either way.
foreach pass {1 2} {
  dict for {leaf median} $medians {
    pad_to [$leaf findITerm A] [list leaf_arrival $leaf] $median clock_pad
  }
  detailed_placement
  estimate_parasitics -placement
}

# Buffer size that brings a measured arrival nearest the target
# The sizes are tried one step at a time away from the present one, in the
# direction that moves the arrival towards the target, while each step helps.
# Sign-off allows 60 ps of clock-pin slew at the typical corner, and here no
# sink may pass 60 ps at the slow corner.
proc trim_size { buffer sizes measure target } {
  set pins [clocked_pins [[$buffer findITerm Y] getNet]]
  set position [lsearch $sizes [[$buffer getMaster] getName]]
  set error [expr { [{*}$measure] - $target }]
  set direction [expr { $error > 0 ? 1 : -1 }]
  while { $position >= 0 } {
    set next [expr { $position + $direction }]
    if { $next < 0 || $next >= [llength $sizes] } {
      break
    }
    replace_cell [$buffer getName] [lindex $sizes $next]
    estimate_buffer_nets $buffer
    set next_error [expr { [{*}$measure] - $target }]
    set slew 0.0
    foreach pin $pins {
      set slew [expr { max($slew, [get_property [get_pins $pin] slew_max]) }]
    }
    if { abs($next_error) >= abs($error) || $slew > 60.0 } {
      replace_cell [$buffer getName] [lindex $sizes $position]
      estimate_buffer_nets $buffer
      break
    }
    set position $next
    set error $next_error
  }
}

# Leaf sizing
# What padding leaves over, up to half a delay buffer either way, is trimmed
# by the size of each leaf buffer.
dict for {leaf median} $medians {
  trim_size $leaf $::env(LEAF_BUFFERS) [list leaf_arrival $leaf] $median
}
estimate_parasitics -placement

# Common insertion target
# The region trees still differ by up to 60 ps. The latest one sets the
# target, and each of the others gets delay buffers ahead of its gate, which
# keeps the extra stages out of the gated branches and gives the gate enables
# a later capture edge. The size of each gate driver then trims what is left.
set latencies {}
foreach gate $gates {
  dict set latencies $gate [median_arrival [[$gate findITerm GCLK] getNet]]
}
set target [tcl::mathfunc::max {*}[dict values $latencies]]
foreach pass {1 2} {
  foreach gate $gates {
    pad_to [$gate findITerm CLK] [list median_arrival [[$gate findITerm GCLK] getNet]] $target clock_delay
  }
  detailed_placement
  estimate_parasitics -placement
}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  trim_size [lindex [tree_buffers $gated] 0] $::env(GATE_BUFFER_SIZES) [list median_arrival $gated] $target
}
detailed_placement
place_branch_buffers 0 5
estimate_parasitics -placement

write_db $::env(BUILD_DIR)/7_cts_tree.odb
clock_report $::env(REPORT_DIR)/7_clock_tree.rpt "Clock tree before repair, placement parasitics, slow corner"

# Timing repair
# The constraints are read again with the tree in place, so that the port
# budgets count from the mean register arrival at each corner.
set ::clock_tree_built 1
source $flow_dir/read_constraints.tcl
estimate_parasitics -placement

timing_report $::env(REPORT_DIR)/7_cts_before_repair.rpt "Before repair, placement parasitics"

repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -verbose
repair_hold_by_class $::env(HOLD_MARGIN) $::env(MACRO_HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

clock_report $::env(REPORT_DIR)/7_clock_tree_repaired.rpt "Clock tree after repair, placement parasitics, slow corner"

report_design_area
timing_report $::env(REPORT_DIR)/7_cts_timing.rpt "After repair, placement parasitics"

write_db $::env(BUILD_DIR)/7_cts.odb

# Clock pin slew with routed wires
# The stage fails on any clock pin over 60 ps at SS once the design is routed
# globally, since the flow cannot mend that after routing without a second
# ECO round.
check_clock_slew 60.0 $::env(REPORT_DIR)/7_clock_tree_global_route.rpt \
  "Clock tree after repair, global-route parasitics, slow corner"
