# Hold slack lost from the clock stage's estimate to extraction, at FF, by endpoint class

proc stop { message } {
  puts "HOLD LOSS FAIL: $message"
  exit 1
}

foreach name {CTS_DB ROUTED_DB ROUTED_SPEF FUNC_SDC FAST_LIBS PLATFORM_DIR WORK_DIR ECO_HOLD_MARGIN} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    stop "$name is not set"
  }
}
foreach file [list $::env(CTS_DB) $::env(ROUTED_DB) $::env(ROUTED_SPEF) $::env(FUNC_SDC) \
    $::env(PLATFORM_DIR)/setRC.tcl {*}$::env(FAST_LIBS)] {
  if { ![file isfile $file] } {
    stop "$file not found"
  }
  if { [file size $file] == 0 } {
    stop "$file is empty"
  }
}
if { ![string is double -strict $::env(ECO_HOLD_MARGIN)] } {
  stop "ECO_HOLD_MARGIN is not a number"
}
set work_dir $::env(WORK_DIR)
set script [file normalize [info script]]
set stage [expr { [info exists ::env(HOLD_LOSS_STAGE)] ? $::env(HOLD_LOSS_STAGE) : "all" }]
set classes {"SRAM pins" "flop pins" "gate enables" "output ports"}

# Each session file carries the inputs it was made from, so that figures
# left by an earlier run of other databases are never compared.
set stamp {}
foreach file [list $::env(CTS_DB) $::env(ROUTED_DB) $::env(ROUTED_SPEF) $::env(FUNC_SDC)] {
  lappend stamp [file normalize $file] [file size $file] [file mtime $file]
}

proc read_design { database } {
  define_corners fast
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
  read_db $database
}

proc is_routed { } {
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] == "SIGNAL" && [$net getWire] != "NULL" } {
      return 1
    }
  }
  return 0
}

# Class of a hold endpoint, and its pin without the bus index
set clocked_masters {}
proc endpoint_class { pin } {
  global clocked_masters
  if { [$pin is_top_level_port] } {
    return [list "output ports" port]
  }
  set iterm [sta::sta_to_db_pin $pin]
  set master [[$iterm getInst] getMaster]
  set kind [regsub {\[\d+\]$} [[$iterm getMTerm] getName] {}]
  if { [$master isBlock] } {
    return [list "SRAM pins" $kind]
  }
  if { [string match ICG* [$master getName]] } {
    return [list "gate enables" $kind]
  }
  set name [$master getName]
  if { ![dict exists $clocked_masters $name] } {
    set clocked 0
    foreach term [[$iterm getInst] getITerms] {
      if { [$term isClocked] } {
        set clocked 1
      }
    }
    dict set clocked_masters $name $clocked
  }
  if { [dict get $clocked_masters $name] } {
    return [list "flop pins" $kind]
  }
  return [list other "$name $kind"]
}

# Worst fast-corner hold slack of every endpoint, with the cells that drive
# its launch and data path, then the master of every cell
proc write_endpoints { file prefix } {
  global stamp unannotated
  set path_ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1]
  if { [llength $path_ends] == 0 } {
    stop "no hold path at the fast corner"
  }
  set pins {}
  set records {}
  foreach path_end $path_ends {
    set end [get_full_name [$path_end pin]]
    set slack [expr { [$path_end slack] * 1e12 }]
    if { [dict exists $records $end] && [lindex [dict get $records $end] 0] <= $slack } {
      continue
    }
    set cells {}
    foreach pin [[$path_end path] pins] {
      if { [$pin is_driver] && ![$pin is_top_level_port] } {
        if { [info exists unannotated] && [dict exists $unannotated [get_full_name $pin]] } {
          stop "[get_full_name $pin] drives a hold path without parasitics"
        }
        lappend cells [[[sta::sta_to_db_pin $pin] getInst] getName]
      }
    }
    dict set records $end [list $slack $cells]
    dict set pins $end [$path_end pin]
  }

  # Classes are looked up once every path has been read, since a timing
  # query in between can leave the path objects invalid.
  set endpoints {}
  dict for {end record} $records {
    lassign [endpoint_class [dict get $pins $end]] class kind
    dict set endpoints $end [list $class $kind {*}$record]
  }
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set channel [open $file w]
  puts $channel [list set ${prefix}_stamp $stamp]
  puts $channel [list set ${prefix}_endpoints $endpoints]
  puts $channel [list set ${prefix}_masters $masters]
  close $channel
  puts "endpoints [dict size $endpoints] written to $file"
}

# Clock stage
# Timed as the clock stage times its repair: placement estimates with the
# tree's wires on M5, and the constraints read again once the tree is in,
# so that the port budgets count from the mean register arrival.
if { $stage == "estimate" } {
  read_design $::env(CTS_DB)
  if { [is_routed] } {
    stop "$::env(CTS_DB) is routed, and the clock stage's database must be timed on placement estimates"
  }
  source [file dirname $script]/../flow/read_constraints.tcl
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set ::clock_tree_built 1
  source [file dirname $script]/../flow/read_constraints.tcl
  estimate_parasitics -placement
  puts [format "worst hold slack %.1f ps" [sta::worst_slack -min]]
  write_endpoints $work_dir/estimate.tcl estimate
  exit 0
}

# Routed database
# Read as the ECO stage reads it, with the extracted SPEF at the one corner.
if { $stage == "routed" } {
  read_design $::env(ROUTED_DB)
  if { ![is_routed] } {
    stop "$::env(ROUTED_DB) has no routed signal net"
  }
  set ::clock_tree_built 1
  source [file dirname $script]/../flow/read_constraints.tcl
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_spef -corner fast $::env(ROUTED_SPEF)

  # Outputs that drive nothing have no parasitics either, so only drivers on
  # a reported path count.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if { ![regexp {Found (\d+) unannotated drivers} $annotation] } {
    stop "no count in the parasitic annotation report"
  }
  set unannotated {}
  foreach line [split $annotation \n] {
    dict set unannotated [string trim $line] 1
  }
  puts [format "worst hold slack %.1f ps" [sta::worst_slack -min]]
  write_endpoints $work_dir/routed.tcl routed
  exit 0
}

# Sessions
# Each database is read in a session of its own with the fast corner alone,
# at the thread count of this one.
if { $stage == "all" } {
  file mkdir $work_dir
  foreach part {estimate routed} {
    file delete $work_dir/$part.tcl
    set ::env(HOLD_LOSS_STAGE) $part
    set log $work_dir/$part.log
    if { [catch { exec openroad -exit -no_init -threads [ord::thread_count] $script > $log 2>@1 }] } {
      set channel [open $log]
      set reason "no message"
      regexp -line {^HOLD LOSS FAIL: (.*)$} [read $channel] -> reason
      close $channel
      stop "the $part session failed ($reason), see $log"
    }
  }
} elseif { $stage != "compare" } {
  stop "unknown stage $stage"
}

# Comparison
foreach part {estimate routed} {
  if { ![file exists $work_dir/$part.tcl] } {
    stop "no figures of the $part session in $work_dir"
  }
  source $work_dir/$part.tcl
  if { [set ${part}_stamp] != $stamp } {
    stop "the figures in $work_dir/$part.tcl are from other inputs"
  }
}

proc median { values } {
  set values [lsort -real $values]
  set count [llength $values]
  return [expr { ($count % 2) ? [lindex $values [expr { $count / 2 }]] : \
    ([lindex $values [expr { $count / 2 - 1 }]] + [lindex $values [expr { $count / 2 }]]) / 2.0 }]
}

proc percentile { values fraction } {
  set values [lsort -real $values]
  return [lindex $values [expr { int(ceil($fraction * [llength $values])) - 1 }]]
}

proc minimum { values } {
  return [tcl::mathfunc::min {*}$values]
}

proc maximum { values } {
  return [tcl::mathfunc::max {*}$values]
}

# Endpoints of each class
# An endpoint of no class would drop out of the figures unseen.
foreach part {estimate routed} {
  set count($part) [dict size [set ${part}_endpoints]]
  foreach class $classes {
    set count($part,$class) 0
  }
  dict for {end record} [set ${part}_endpoints] {
    set class [lindex $record 0]
    if { $class ni $classes } {
      stop "hold endpoint $end ([lindex $record 1]) of no class in the $part session"
    }
    incr count($part,$class)
  }
  foreach class $classes {
    if { $count($part,$class) == 0 } {
      stop "no hold endpoint among the $class in the $part session"
    }
  }
}

# Cells new or resized since the clock stage
set changed {}
dict for {name master} $routed_masters {
  if { ![dict exists $estimate_masters $name] || [dict get $estimate_masters $name] != $master } {
    dict set changed $name 1
  }
}

# Endpoints in both
set rows {}
foreach class $classes {
  set matched($class) 0
}
dict for {end after} $routed_endpoints {
  if { ![dict exists $estimate_endpoints $end] } {
    continue
  }
  set before [dict get $estimate_endpoints $end]
  lassign $after class kind routed_slack cells
  set estimate_slack [lindex $before 2]
  set new_cells 0
  foreach cell $cells {
    if { [dict exists $changed $cell] } {
      incr new_cells
    }
  }
  lappend rows [list $end $class $kind $estimate_slack $routed_slack [expr { $estimate_slack - $routed_slack }] $new_cells]
  incr matched($class)
}

puts "clock_stage_db $::env(CTS_DB) (placement estimates)"
puts "routed_db $::env(ROUTED_DB) ([file tail $::env(ROUTED_SPEF)])"
puts "constraints $::env(FUNC_SDC)"
puts "corner fast (FF) alone, func, worst hold slack of each endpoint with the SDC's hold uncertainty, in ps"
puts "loss is the clock stage's slack less the routed one, so a positive loss is slack that extraction took away"
puts [format "endpoints clock_stage %d routed %d matched %d (%.1f%% and %.1f%%)" $count(estimate) $count(routed) \
  [llength $rows] [expr { 100.0 * [llength $rows] / $count(estimate) }] [expr { 100.0 * [llength $rows] / $count(routed) }]]

# Every class must match by at least 90% both ways, or the loss would be
# judged on a part of the design only.
set short {}
foreach class $classes {
  foreach part {estimate routed} {
    set fraction [expr { double($matched($class)) / $count($part,$class) }]
    if { $fraction < 0.9 } {
      lappend short [format "%s %d of %d in the %s session (%.1f%%)" $class $matched($class) $count($part,$class) \
        $part [expr { 100.0 * $fraction }]]
    }
  }
}
if { [llength $short] > 0 } {
  stop "fewer than 90% of the endpoints match: [join $short {; }]"
}

# Figures by class
# The least slack of a class at the clock stage is where its repair left it,
# so the near endpoints show the loss of those that the margin has to cover.
puts ""
puts [format "%-13s %7s %7s %7s %7s %7s %8s %8s %8s %9s %8s %5s %8s" class matched cts_min cts_med route_min route_med \
  loss_max loss_p95 loss_med unchanged unch_max near near_max]
set loss_max {}
set near_max {}
foreach class $classes {
  set members [lmap row $rows { expr { [lindex $row 1] == $class ? $row : [continue] } }]
  set estimate_slacks [lmap row $members { lindex $row 3 }]
  set routed_slacks [lmap row $members { lindex $row 4 }]
  set losses [lmap row $members { lindex $row 5 }]
  set unchanged [lmap row $members { expr { [lindex $row 6] == 0 ? [lindex $row 5] : [continue] } }]
  set near_limit [expr { [minimum $estimate_slacks] + 10.0 }]
  set near [lmap row $members { expr { [lindex $row 3] < $near_limit ? [lindex $row 5] : [continue] } }]
  dict set loss_max $class [maximum $losses]
  dict set near_max $class [maximum $near]
  puts [format "%-13s %7d %7.1f %7.1f %7.1f %7.1f %8.1f %8.1f %8.1f %9d %8s %5d %8.1f" $class [llength $members] \
    [minimum $estimate_slacks] [median $estimate_slacks] [minimum $routed_slacks] [median $routed_slacks] \
    [maximum $losses] [percentile $losses 0.95] [median $losses] [llength $unchanged] \
    [expr { [llength $unchanged] ? [format "%.1f" [maximum $unchanged]] : "-" }] [llength $near] [maximum $near]]
}
puts "unchanged: endpoints whose routed worst path has no cell that is new or resized since the clock stage"
puts "near: endpoints within 10 ps of the least slack of their class at the clock stage"

puts ""
foreach class $classes {
  set kinds {}
  foreach row $rows {
    if { [lindex $row 1] == $class } {
      dict incr kinds [lindex $row 2]
    }
  }
  set counts [join [lmap kind [lsort [dict keys $kinds]] { format "%s %d" $kind [dict get $kinds $kind] }] ", "]
  puts "$class by name: $counts"
}

# Largest losses at the SRAM pins
puts ""
puts "SRAM pins with the largest loss"
puts [format "  %-48s %7s %7s %6s %4s" pin cts routed loss new]
set srams [lmap row $rows { expr { [lindex $row 1] == "SRAM pins" ? $row : [continue] } }]
foreach row [lrange [lsort -real -decreasing -index 5 $srams] 0 9] {
  lassign $row end class kind estimate_slack routed_slack loss new_cells
  puts [format "  %-48s %7.1f %7.1f %6.1f %4d" $end $estimate_slack $routed_slack $loss $new_cells]
}
puts "new: cells on the routed worst path that are new or resized since the clock stage"

# Margins
# The clock stage repairs to a margin that must leave every endpoint at the
# ECO stage's margin once extracted, so each is that margin plus the largest
# loss of its class, in whole picoseconds. A class that gains slack keeps the
# ECO stage's margin, since a repair cannot count on the gain. The largest
# loss can sit on a path far above the margin, which no repair touches, so
# the same sum over the near endpoints follows each line.
puts ""
set eco_margin $::env(ECO_HOLD_MARGIN)
foreach {name class label setting} {macro_hold_margin "SRAM pins" SRAM MACRO_HOLD_MARGIN hold_margin "flop pins" flop HOLD_MARGIN} {
  set loss [expr { max(0.0, [dict get $loss_max $class]) }]
  set sum [expr { $eco_margin + $loss }]
  set note [expr { [info exists ::env($setting)] ? ", $setting of the build $::env($setting) ps" : "" }]
  puts [format "%s = ECO_HOLD_MARGIN + max %s loss, rounded up = %s + %.1f = %.1f, so %d ps%s" \
    $name $label $eco_margin $loss $sum [expr { int(ceil($sum)) }] $note]
  set loss [expr { max(0.0, [dict get $near_max $class]) }]
  set sum [expr { $eco_margin + $loss }]
  puts [format "%s over the near %s pins = %s + %.1f = %.1f, so %d ps" \
    $name $label $eco_margin $loss $sum [expr { int(ceil($sum)) }]]
}
puts "HOLD LOSS REPORT DONE"
