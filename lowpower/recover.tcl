# Power recovery by slack

# Every logic cell whose paths keep the margin at SS after the change moves to
# the next lower drive of its own family and threshold flavour, one step at a
# time, the cells with the most slack first. Flops, clock cells, region
# gates and hold buffers stay as they are, and no cell changes flavour.

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(IN_DB)

set stage $::env(RECOVER_STAGE)
if { $stage != "place" } {
  set ::clock_tree_built 1
}
source [file dirname [info script]]/../flow/read_constraints.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
if { $stage != "place" } {
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
}
set_dont_use $::env(DONT_USE_CELLS)

set spef [expr { [info exists ::env(SPEF)] ? $::env(SPEF) : "" }]
if { $spef != "" } {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

set margin $::env(RECOVER_MARGIN)
set slew_limit $::env(RECOVER_SLEW_LIMIT)
set rounds 3
set db [ord::get_db]
set block [ord::get_db_block]

# Lower drives of each family
# A family is the name before the drive strength and the flavour after it,
# for example BUF and L in BUFx8_ASAP7_75t_L. A lower drive is taken only
# where its cell is no wider: XNOR2x1 is wider than XNOR2x2 and, in the first
# trial, drew 2 to 9% more power with its loads than the x2.
proc barred { name } {
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

set families {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if { [regexp {^(.+?)x([0-9]+)f?_ASAP7_75t_([RL])$} $name -> base drive flavour] && ![barred $name] } {
      dict lappend families "$base $flavour" [list $drive [$master getWidth] $master]
    }
  }
}
set smaller {}
dict for {family members} $families {
  set members [lsort -integer -index 0 [lsort -integer -index 1 $members]]
  for { set i 1 } { $i < [llength $members] } { incr i } {
    lassign [lindex $members $i] drive width master
    set pins [lsort [lmap term [$master getMTerms] { $term getName }]]
    for { set j [expr { $i - 1 }] } { $j >= 0 } { incr j -1 } {
      lassign [lindex $members $j] lower_drive lower_width candidate
      if { $lower_drive < $drive && $lower_width <= $width &&
           [lsort [lmap term [$candidate getMTerms] { $term getName }]] == $pins } {
        dict set smaller [$master getName] [$candidate getName]
        break
      }
    }
  }
}

# Cells that may shrink
proc on_clock { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isClocked] || ($net != "NULL" && [$net getSigType] == "CLOCK") } {
      return 1
    }
  }
  return 0
}

proc output_pins { inst } {
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

# A resize drops the parasitics of the cell's nets, which then time as if
# they had no wire, so they are estimated again after every change.
proc resize { name master } {
  replace_cell $name $master
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      est::estimate_parasitic_net [get_nets [$net getName]]
    }
  }
}

proc cell_slack { pins } {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if { $slack != "INF" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# Slowest transition on the output nets and at their loads
proc cell_slew { inst } {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      set worst [expr { max($worst, [get_property $pin slew_max]) }]
    }
  }
  return $worst
}

set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$inst isDoNotTouch] || ![dict exists $smaller [$master getName]] } {
    continue
  }
  if { [string match hold* [$inst getName]] || [on_clock $inst] } {
    continue
  }
  lappend candidates $inst
}

# Worst slack from the path ends
# OpenSTA's running worst slack is not brought back when a resize is taken
# back, and it read -620 ps on a design whose worst path had +32.6 ps.
proc worst_slack { delay } {
  set worst 1e9
  foreach end [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] {
    set worst [expr { min($worst, [$end slack] * 1e12) }]
  }
  return $worst
}

set start_slack [worst_slack max]
set start_hold [worst_slack min]
set start_slew_violations [sta::max_slew_violation_count]
set start_cap_violations [sta::max_capacitance_violation_count]
puts [format "Recovery at %s: %d candidates, setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
  $stage [llength $candidates] $start_slack $start_hold $start_slew_violations $start_cap_violations]

# Resizing rounds
set resized {}
set round_changes {}
set refused_slack 0
set refused_slew 0
for { set round 1 } { $round <= $rounds } { incr round } {
  set changes {}
  set ranked {}
  foreach inst $candidates {
    if { ![dict exists $smaller [[$inst getMaster] getName]] } {
      continue
    }
    set slack [cell_slack [output_pins $inst]]
    if { $slack > $margin } {
      lappend ranked [list $inst $slack]
    }
  }
  set ranked [lsort -real -decreasing -index 1 $ranked]
  set changed 0
  foreach entry $ranked {
    set inst [lindex $entry 0]
    set name [$inst getName]
    set from [[$inst getMaster] getName]
    set pins [output_pins $inst]
    if { [cell_slack $pins] <= $margin } {
      continue
    }
    set to [dict get $smaller $from]
    resize $name $to
    set inst [$block findInst $name]
    set pins [output_pins $inst]
    set slack [cell_slack $pins]
    if { $slack < $margin } {
      resize $name $from
      incr refused_slack
      continue
    }
    if { [cell_slew $inst] > $slew_limit } {
      resize $name $from
      incr refused_slew
      continue
    }
    if { ![dict exists $resized $name] } {
      dict set resized $name [list $from $to]
    } else {
      dict set resized $name [list [lindex [dict get $resized $name] 0] $to]
    }
    lappend changes [list $name $from]
    incr changed
  }
  lappend round_changes $changes
  puts "Round $round: $changed cells resized"
  if { $changed == 0 } {
    break
  }
}

# Rounds taken back
# A resize is judged by the slack through its own cell, but its input pins
# also load the nets of other paths, and the worst path can then lose a few
# hundredths of a picosecond (run lp7 at the clock stage). Whole rounds are
# taken back, the last first, until setup is at its bound again.
set bound [expr { min($margin, $start_slack) }]
set end_slack [worst_slack max]
while { $end_slack < $bound && [llength $round_changes] > 0 } {
  set changes [lindex $round_changes end]
  set round_changes [lrange $round_changes 0 end-1]
  foreach change [lreverse $changes] {
    lassign $change name from
    resize $name $from
    if { [lindex [dict get $resized $name] 0] == $from } {
      dict unset resized $name
    } else {
      dict set resized $name [list [lindex [dict get $resized $name] 0] $from]
    }
  }
  set end_slack [worst_slack max]
  puts [format "Round %d taken back: %d cells, setup %.1f ps" [expr { [llength $round_changes] + 1 }] \
    [llength $changes] $end_slack]
}

# Electrical limits
# Each resize was held to the slew limit on its own nets. A capacitance limit
# can still break where a weak cell drives a long net, and the stage then stops.
if { [sta::max_slew_violation_count] > $start_slew_violations ||
     [sta::max_capacitance_violation_count] > $start_cap_violations } {
  utl::error FLW 60 "Power recovery left [sta::max_slew_violation_count] slew and\
    [sta::max_capacitance_violation_count] capacitance violations, from $start_slew_violations and $start_cap_violations"
}
if { $end_slack < $bound } {
  report_checks -path_delay max -digits 1 -fields {slew cap}
  utl::error FLW 61 [format "Power recovery left setup at %.1f ps, under the margin of %.1f ps" $end_slack $margin]
}

# Resize list
# Each resize with the worst path through the cell after the change
set report [open $::env(RECOVER_REPORT) w]
puts $report "# Power recovery at $stage, margin $margin ps: cell, from, to, slack in ps, worst path through it"
set area_before 0.0
set area_after 0.0
foreach name [lsort [dict keys $resized]] {
  lassign [dict get $resized $name] from to
  set inst [$block findInst $name]
  set area_before [expr { $area_before + [[$db findMaster $from] getWidth] }]
  set area_after [expr { $area_after + [[$db findMaster $to] getWidth] }]
  set pin [lindex [output_pins $inst] 0]
  set path [lindex [find_timing_paths -through $pin -path_delay max] 0]
  if { $path == "" } {
    puts $report "$name $from $to unconstrained"
    continue
  }
  puts $report [format "%s %s %s %.1f %s -> %s" $name $from $to [expr { [$path slack] * 1e12 }] \
    [get_full_name [lindex [[$path path] pins] end]] [get_full_name [$path pin]]]
}
close $report

set dbu [$block getDbUnitsPerMicron]
puts [format "Recovery at %s: %d cells resized, %d resizes refused for slack and %d for slew" \
  $stage [dict size $resized] $refused_slack $refused_slew]
puts [format "Recovery at %s: setup %.1f to %.1f ps, hold %.1f to %.1f ps, width of the resized cells %.1f to %.1f um" \
  $stage $start_slack $end_slack $start_hold [worst_slack min] [expr { $area_before / $dbu }] [expr { $area_after / $dbu }]]

detailed_placement
check_placement
write_db $::env(OUT_DB)
