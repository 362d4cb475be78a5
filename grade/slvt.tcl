# SLVT assignment by slack at the slow corner

# Each round times the design, takes every failing endpoint's worst path and
# moves the slowest cells on it to their SLVT twins until the estimated gain
# covers the endpoint's deficit. Clock cells stay LVT. Without a clock tree
# the gate enables are left out, since the tree later takes 213 to 239 ps
# between an enable register and its gate.

read_db $::env(IN_DB)
set db [ord::get_db]
set block [ord::get_db_block]
if { [$db findMaster BUFx2_ASAP7_75t_SL] == "NULL" } {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}

set stage $::env(SLVT_STAGE)
if { $stage != "place" } {
  set ::clock_tree_built 1
}
source [file dirname [info script]]/../flow/read_constraints.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
if { [info exists ::env(SPEF)] && $::env(SPEF) != "" } {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set target $::env(SLVT_TARGET_PS)
set limit_pct $::env(SLVT_LIMIT_PCT)
set rounds $::env(SLVT_ROUNDS)

# Expected gain of a swap, as a share of the cell's delay at SS
set gain {R 0.25 L 0.12}

# Cells that count towards the share, as scripts/slvt_share.tcl counts them
proc counted_cells { block } {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} } {
      continue
    }
    if { [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      continue
    }
    incr cells
    if { [string match *_ASAP7_75t_SL [$master getName]] } {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

# Endpoint class, from the endpoint's hierarchy and pin
proc endpoint_class { pin_name } {
  if { [string first / $pin_name] < 0 } {
    return "output $pin_name"
  }
  if { [regexp {/ENA$} $pin_name] } {
    return "gate enable"
  }
  return [lindex [split $pin_name /] 0]
}

proc is_gate_enable { pin_name } {
  return [regexp {/icg/ENA$} $pin_name]
}

# Endpoint name, slack in ps and path pins of every endpoint under the
# target. They are copied out at once, because a later property query can
# search again and free the path ends.
proc failing_ends { target } {
  set ends {}
  foreach end [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
      -slack_max $target -sort_by_slack] {
    lappend ends [list [get_full_name [$end pin]] [expr { [$end slack] * 1e12 }] [[$end path] pins]]
  }
  return $ends
}

proc summary { label target } {
  global stage
  set worst [expr { [sta::worst_slack_cmd max] * 1e12 }]
  set counts {}
  set failing 0
  foreach end [failing_ends 0] {
    set name [lindex $end 0]
    if { $stage == "place" && [is_gate_enable $name] } {
      dict incr counts "gate enable (judged after the tree)"
      continue
    }
    incr failing
    dict incr counts [endpoint_class $name]
  }
  puts [format "%s: worst slack %.1f ps, %d failing endpoints" $label $worst $failing]
  dict for {class count} $counts {
    puts [format "  %-40s %d" $class $count]
  }
  return $failing
}

set before [summary "before" $target]
lassign [counted_cells $block] cells slvt_start
set limit [expr { int($cells * $limit_pct / 100.0) }]
puts "cells $cells, SLVT $slvt_start, limit $limit ($limit_pct%)"

set reasons [open $::env(SLVT_REPORT) w]
puts $reasons "# SLVT swaps of stage $stage: cell, old master, endpoint, its slack (ps), endpoint class"
set swapped 0
set swaps_by_class {}
set swaps_by_flavour {R 0 L 0}
for {set round 1} {$round <= $rounds} {incr round} {
  set chosen {}
  set ends [failing_ends $target]
  set considered 0
  foreach end $ends {
    lassign $end end_name end_slack pins
    if { $stage == "place" && [is_gate_enable $end_name] } {
      continue
    }
    incr considered
    set deficit [expr { $target - $end_slack }]

    # Cell arcs from the endpoint back to the launching register
    set arcs {}
    for {set index 0} {$index < [llength $pins] - 1} {incr index} {
      set out [lindex $pins $index]
      set in [lindex $pins [expr { $index + 1 }]]
      set inst [$out instance]
      if { $inst == "NULL" || $inst != [$in instance] } {
        continue
      }
      set delay [expr { ([get_property $out arrival_max_rise] > [get_property $out arrival_max_fall] ? \
        [get_property $out arrival_max_rise] : [get_property $out arrival_max_fall]) - \
        ([get_property $in arrival_max_rise] > [get_property $in arrival_max_fall] ? \
        [get_property $in arrival_max_rise] : [get_property $in arrival_max_fall]) }]
      set cell_name [get_full_name $inst]
      set master [[sta::sta_to_db_inst $inst] getMaster]
      lappend arcs [list $cell_name [$master getName] $delay]
      if { [$master isSequential] } {
        break
      }
    }

    set covered 0.0
    foreach arc [lsort -real -decreasing -index 2 $arcs] {
      if { $covered >= $deficit } {
        break
      }
      lassign $arc cell_name master_name delay
      if { ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master_name -> stem flavour] } {
        continue
      }
      if { [regexp {^(ICG|TIE)} $master_name] || [$db findMaster ${stem}SL] == "NULL" } {
        continue
      }
      set covered [expr { $covered + $delay * [dict get $gain $flavour] }]
      if { ![dict exists $chosen $cell_name] } {
        dict set chosen $cell_name [list $master_name $flavour ${stem}SL $end_name $end_slack]
      }
    }
  }

  lassign [counted_cells $block] cells slvt_now
  if { [dict size $chosen] == 0 } {
    puts "round $round: $considered endpoints under $target ps, nothing left to swap"
    break
  }
  if { $slvt_now + [dict size $chosen] > $limit } {
    puts "round $round: [dict size $chosen] more swaps would pass the limit of $limit, stopped"
    break
  }
  dict for {cell_name choice} $chosen {
    lassign $choice master_name flavour twin end_name slack
    replace_cell [get_cells $cell_name] [get_lib_cells */$twin]
    set class [endpoint_class $end_name]
    dict incr swaps_by_class $class
    dict incr swaps_by_flavour $flavour
    puts $reasons [format "%s %s %s %.1f %s" $cell_name $master_name $end_name $slack [string map {" " _} $class]]
    incr swapped
  }
  puts [format "round %d: %d endpoints under %s ps, %d cells swapped, worst slack %.1f ps" $round $considered \
    $target [dict size $chosen] [expr { [sta::worst_slack_cmd max] * 1e12 }]]
}
close $reasons

set after [summary "after" $target]
lassign [counted_cells $block] cells slvt_end
puts "SLVT swaps $swapped (from RVT [dict get $swaps_by_flavour R], from LVT [dict get $swaps_by_flavour L])"
puts "swaps by the class of the endpoint that asked for them:"
dict for {class count} $swaps_by_class {
  puts [format "  %-40s %d" $class $count]
}
puts [format "SLVT %d of %d cells, %.2f%%" $slvt_end $cells [expr { 100.0 * $slvt_end / $cells }]]

write_db $::env(OUT_DB)
