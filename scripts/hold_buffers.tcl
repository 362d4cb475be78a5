# Hold buffers of the clock stage by endpoint class, and FF hold from the clock stage to routing

proc stop { message } {
  puts "HOLD BUFFERS FAIL: $message"
  exit 1
}

foreach name {TREE_DB CTS_DB ROUTED_DB ROUTED_SPEF FUNC_SDC SLOW_LIBS FAST_LIBS PLATFORM_DIR HOLD_MARGIN WORK_DIR} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    stop "$name is not set"
  }
}
foreach file [list $::env(TREE_DB) $::env(CTS_DB) $::env(ROUTED_DB) $::env(ROUTED_SPEF) $::env(FUNC_SDC) \
    $::env(PLATFORM_DIR)/setRC.tcl {*}$::env(SLOW_LIBS) {*}$::env(FAST_LIBS)] {
  if { ![file exists $file] } {
    stop "$file not found"
  }
}
set work_dir $::env(WORK_DIR)
set script [file normalize [info script]]
set stage [expr { [info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "report" }]

# Database names escape the brackets of bus bits and generate indices,
# which the timer's names do not.
proc plain { name } {
  return [string map {\\ {}} $name]
}

proc instance_of { pin_name } {
  return [join [lrange [split $pin_name /] 0 end-1] /]
}

proc read_design { database } {
  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
  read_db $database
}

# As in the clock stage, the constraints are read with the tree in place and
# placement parasitics already estimated, so that the port budgets count from
# the mean register arrival.
proc placement_timing { } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set ::clock_tree_built 1
  source [file dirname $::script]/../flow/read_constraints.tcl
  estimate_parasitics -placement
}

# Names of the cells in a second database, read beside the one being timed
proc cell_masters { database } {
  set other [odb::dbDatabase_create]
  odb::read_db $other $database
  set masters {}
  foreach inst [[[$other getChip] getBlock] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  odb::dbDatabase_destroy $other
  return $masters
}

# Worst fast-corner hold path of every endpoint: slack, launch and capture
# clock arrival, data arrival, required time, startpoint and the cells of the
# data path. A startpoint that is a port has no launch clock pin.
proc endpoint_records { file variable } {
  global unannotated
  set path_ends [find_timing_paths -path_delay min -scenes fast -group_path_count 1000000 -endpoint_path_count 1]
  if { [llength $path_ends] == 0 } {
    stop "no hold path at the fast corner"
  }
  set records {}
  set launch_pins {}
  foreach path_end $path_ends {
    set path [$path_end path]
    set pins [$path pins]
    set start [[$path start_path] pin]
    set index [lsearch -exact $pins $start]
    set cells {}
    foreach pin [lrange $pins 0 [expr { $index - 1 }]] {
      if { [$pin is_driver] } {
        lappend cells [instance_of [get_full_name $pin]]
        if { [info exists unannotated] && [dict exists $unannotated [get_full_name $pin]] } {
          stop "[get_full_name $pin] drives a hold path without parasitics"
        }
      }
    }
    set end [get_full_name [$path_end pin]]
    set slack [expr { [$path_end slack] * 1e12 }]
    if { [dict exists $records $end] && [dict get $records $end slack] <= $slack } {
      continue
    }
    dict set records $end [dict create slack $slack launch "" \
      capture [expr { [$path_end target_clk_delay] * 1e12 }] arrival [expr { [$path_end data_arrival_time] * 1e12 }] \
      required [expr { [$path_end data_required_time] * 1e12 }] start [get_full_name $start] \
      start_port [$start is_top_level_port] end_port [[$path_end pin] is_top_level_port] cells $cells]
    if { ![$start is_top_level_port] } {
      dict set launch_pins $end [lindex $pins [expr { $index + 1 }]]
    }
  }

  # The launch clock arrivals are read after the last path. Reading a pin's
  # arrival in between leaves the path objects invalid and crashes the session.
  dict for {end pin} $launch_pins {
    dict set records $end launch [get_property $pin arrival_min_rise]
  }
  set channel [open $file w]
  puts $channel [list set $variable $records]
  close $channel
  puts "endpoints [dict size $records] written to $file"
}

# Before repair
if { $stage == "tree" } {
  read_design $::env(TREE_DB)
  placement_timing
  endpoint_records $work_dir/tree_endpoints.tcl tree
  exit 0
}

# After repair
if { $stage == "cts" } {
  read_design $::env(CTS_DB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Cells that repair added or changed
  # Hold repair names its buffers holdN. Any other new cell, and every cell
  # that changed its master, comes from setup repair.
  set before [cell_masters $::env(TREE_DB)]
  set hold_buffers {}
  set changes {}
  set after {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set after $name 1
    if { ![dict exists $before $name] } {
      if { [regexp {(^|/)hold\d+$} $name] } {
        dict set hold_buffers $name $inst
      } else {
        lappend changes [list added [plain $name] $master]
      }
    } elseif { [dict get $before $name] != $master } {
      lappend changes [list resized [plain $name] "[dict get $before $name] to $master"]
    }
  }
  dict for {name master} $before {
    if { ![dict exists $after $name] } {
      lappend changes [list removed [plain $name] $master]
    }
  }
  if { [dict size $hold_buffers] == 0 } {
    stop "no hold buffer in $::env(CTS_DB) that $::env(TREE_DB) lacks"
  }

  # Timing endpoints in the fanout of a net
  # The walk goes through every cell that has no clock pin and stops at
  # register, clock gate and macro pins and at output ports.
  set reached {}
  set registers {}
  proc fanout_endpoints { net } {
    global reached registers
    set key [$net getId]
    if { [dict exists $reached $key] } {
      return [dict get $reached $key]
    }
    dict set reached $key {}
    set found {}
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" } {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { ![dict exists $registers [$master getName]] } {
        set clocked [$master isBlock]
        foreach term [$inst getITerms] {
          if { [$term isClocked] } {
            set clocked 1
          }
        }
        dict set registers [$master getName] $clocked
      }
      if { [dict get $registers [$master getName]] } {
        lappend found "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend found {*}[fanout_endpoints [$output getNet]]
        }
      }
    }
    set found [lsort -unique $found]
    dict set reached $key $found
    return $found
  }

  # Each hold buffer with its area, its endpoints and the first cell above
  # its chain of hold buffers
  set channel [open $work_dir/cts_buffers.tcl w]
  dict for {name inst} $hold_buffers {
    set master [$inst getMaster]
    set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    set endpoints {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        lappend endpoints {*}[fanout_endpoints [$iterm getNet]]
      }
    }
    if { [llength $endpoints] == 0 } {
      stop "hold buffer [plain $name] reaches no timing endpoint"
    }
    set driver ""
    set current $inst
    while { $driver == "" } {
      set net [[$current findITerm A] getNet]
      set driver "undriven"
      foreach bterm [$net getBTerms] {
        set driver [$bterm getName]
      }
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          if { [dict exists $hold_buffers [[$iterm getInst] getName]] } {
            set current [$iterm getInst]
            set driver ""
          } else {
            set driver "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
          }
        }
      }
    }
    puts $channel [list dict set buffers [plain $name] \
      [dict create master [$master getName] area $area endpoints [lsort -unique $endpoints] driver $driver]]
  }
  puts $channel [list set changes $changes]

  # Region of every clocked cell, from the region gate or clock port above it
  source [file dirname $script]/../flow/stage_reports.tcl
  set regions {}
  foreach sink [clock_sinks] {
    lassign $sink root pin
    if { [regexp {^gate_r(\d)/} $root -> index] } {
      set root R$index
    }
    dict set regions [instance_of [plain $pin]] $root
  }
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      dict set regions [plain [$inst getName]] "[plain [$inst getName]] enable"
    }
  }
  puts $channel [list set regions $regions]
  set masters {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      dict set masters [plain [$inst getName]] [[$inst getMaster] getName]
    }
  }
  puts $channel [list set macros $masters]
  close $channel
  puts "hold buffers [dict size $hold_buffers], other changes [llength $changes]"

  placement_timing
  endpoint_records $work_dir/cts_endpoints.tcl cts
  exit 0
}

# Routed
if { $stage == "routed" } {
  read_design $::env(ROUTED_DB)
  set block [ord::get_db_block]
  set routed 0
  foreach net [$block getNets] {
    if { [$net getSigType] == "SIGNAL" && [$net getWire] != "NULL" } {
      set routed 1
      break
    }
  }
  if { !$routed } {
    stop "$::env(ROUTED_DB) has no routed signal net"
  }
  set ::clock_tree_built 1
  source [file dirname $script]/../flow/read_constraints.tcl
  foreach scene {slow fast} {
    read_spef -corner $scene $::env(ROUTED_SPEF)
  }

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
  endpoint_records $work_dir/routed_endpoints.tcl routed

  # Cells that the clock stage did not have, or had at another size
  set channel [open $work_dir/routed_cells.tcl w]
  set known [cell_masters $::env(CTS_DB)]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [[$inst getMaster] isFiller] } {
      continue
    }
    if { ![dict exists $known $name] || [dict get $known $name] != [[$inst getMaster] getName] } {
      dict set changed [plain $name] 1
    }
  }
  puts $channel [list set changed $changed]
  close $channel
  exit 0
}

if { $stage != "report" } {
  stop "unknown stage $stage"
}

# Report
# Each database is timed in a session of its own, at the thread count of
# this one, and the results meet here.
file mkdir $work_dir
foreach part {tree cts routed} {
  set ::env(HOLD_STAGE) $part
  set log $work_dir/hold_$part.log
  if { [catch { exec openroad -exit -no_init -threads [ord::thread_count] $script > $log 2>@1 }] } {
    set channel [open $log]
    set reason "no message"
    regexp -line {^HOLD BUFFERS FAIL: (.*)$} [read $channel] -> reason
    close $channel
    stop "the $part session failed ($reason), see $log"
  }
}
foreach file {tree_endpoints cts_buffers cts_endpoints routed_endpoints routed_cells} {
  source $work_dir/$file.tcl
}

proc median { values } {
  set values [lsort -real $values]
  set count [llength $values]
  if { $count == 0 } {
    return ""
  }
  return [expr { ($count % 2) ? [lindex $values [expr { $count / 2 }]] : \
    ([lindex $values [expr { $count / 2 - 1 }]] + [lindex $values [expr { $count / 2 }]]) / 2.0 }]
}

proc percentile { values fraction } {
  set values [lsort -real $values]
  return [lindex $values [expr { int(ceil($fraction * [llength $values])) - 1 }]]
}

proc figure { value } {
  return [expr { $value == "" ? "-" : [format "%.1f" $value] }]
}

# Where a path starts and ends, and its class
proc start_of { record } {
  global regions macros
  set start [dict get $record start]
  if { [dict get $record start_port] } {
    return "port [regsub {\[\d+\]$} $start {}]"
  }
  set inst [instance_of $start]
  if { [dict exists $macros $inst] } {
    return "macro $inst"
  }
  if { [dict exists $regions $inst] } {
    return [dict get $regions $inst]
  }
  return "unclocked $inst"
}

proc end_of { endpoint record } {
  global regions macros
  if { [dict get $record end_port] } {
    return [list ports "port [regsub {\[\d+\]$} $endpoint {}]"]
  }
  set inst [instance_of $endpoint]
  set pin [lindex [split $endpoint /] end]
  if { [dict exists $macros $inst] } {
    return [list "macro pins" "$inst [regsub {\[\d+\]$} $pin {}]"]
  }
  if { $pin in {SI SE} } {
    return [list "scan paths" "[dict get $regions $inst] $pin"]
  }
  if { [dict exists $regions $inst] } {
    set region [dict get $regions $inst]
    if { [string match *enable $region] } {
      return [list "gate enables" $region]
    }
    return [list registers $region]
  }
  return [list other $inst]
}

proc class_of { endpoint record } {
  lassign [end_of $endpoint $record] class end
  set start [start_of $record]
  if { $class == "registers" } {
    if { [string match port* $start] } {
      set class ports
    } elseif { $start == $end } {
      set class "within one region"
    } else {
      set class "region to region"
    }
  }
  return [list $class "$start to $end"]
}

puts "tree_db $::env(TREE_DB)"
puts "cts_db $::env(CTS_DB)"
puts "routed_db $::env(ROUTED_DB)"
puts "routed_spef $::env(ROUTED_SPEF)"
puts "slacks at the fast corner (FF), hold uncertainty from the SDC included, in ps"

# Repair changes
set hold_area 0.0
set masters {}
dict for {name buffer} $buffers {
  set hold_area [expr { $hold_area + [dict get $buffer area] }]
  dict incr masters [dict get $buffer master]
}
puts [format "hold_buffers %d area_um2 %.2f cells %s" [dict size $buffers] $hold_area $masters]
puts "other_changes [llength $changes]"
foreach change $changes {
  puts "  [join $change { }]"
}

# Classes
# A buffer is filed under the endpoint in its fanout that had the least hold
# slack before repair. Endpoints that the fast corner does not time for hold
# (false paths, constants) cannot file a buffer.
set filed {}
set served {}
set mixed 0
dict for {name buffer} $buffers {
  set worst ""
  set classes_seen {}
  foreach endpoint [dict get $buffer endpoints] {
    dict set served $endpoint 1
    if { ![dict exists $tree $endpoint] } {
      continue
    }
    dict set classes_seen [lindex [class_of $endpoint [dict get $tree $endpoint]] 0] 1
    if { $worst == "" || [dict get $tree $endpoint slack] < [dict get $tree $worst slack] } {
      set worst $endpoint
    }
  }
  if { [dict size $classes_seen] > 1 } {
    incr mixed
  }
  set driver [dict get $buffer driver]
  if { ![string match */* $driver] } {
    set kind port
  } elseif { [dict exists $macros [instance_of $driver]] } {
    set kind macro
  } elseif { [dict exists $regions [instance_of $driver]] } {
    set kind register
  } else {
    set kind logic
  }
  set member [list $name $worst [dict get $buffer area] $kind]
  if { $worst == "" } {
    dict lappend filed {untimed {}} $member
  } else {
    dict lappend filed [class_of $worst [dict get $tree $worst]] $member
  }
}

proc class_line { label members } {
  global tree
  set area 0.0
  set endpoints {}
  set drivers {}
  foreach member $members {
    lassign $member name endpoint cell_area kind
    set area [expr { $area + $cell_area }]
    dict incr drivers $kind
    if { $endpoint != "" } {
      dict set endpoints $endpoint 1
    }
  }
  set slacks {}
  set skews {}
  set data {}
  set rests {}
  foreach endpoint [dict keys $endpoints] {
    set record [dict get $tree $endpoint]
    lappend slacks [dict get $record slack]
    lappend rests [expr { [dict get $record required] - [dict get $record capture] }]
    if { [dict get $record launch] != "" } {
      lappend skews [expr { [dict get $record capture] - [dict get $record launch] }]
      lappend data [expr { [dict get $record arrival] - [dict get $record launch] }]
    }
  }
  set worst [expr { [llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "" }]
  set kinds [join [lmap kind [lsort [dict keys $drivers]] { format "%s %d" $kind [dict get $drivers $kind] }] ", "]
  return [format "%-50s %6d %8.2f %5d %7s %7s %7s %7s %7s  %s" $label [llength $members] $area [dict size $endpoints] \
    [figure [median $slacks]] [figure $worst] [figure [median $skews]] [figure [median $data]] [figure [median $rests]] $kinds]
}

puts ""
puts "Hold buffers by endpoint class. Each class gives its filing endpoints before repair ([file tail $::env(TREE_DB)],"
puts "placement parasitics) with medians of slack = data - skew - rest: skew is capture minus launch clock"
puts "arrival, data is launch clock to data arrival, rest is library hold and uncertainty less pessimism"
puts "removal. Drivers are the cells above each chain of hold buffers."
set header [format "%-50s %6s %8s %5s %7s %7s %7s %7s %7s  %s" class buffers area_um2 ends slack slack_mn skew data rest drivers]
puts $header
set classes {}
foreach class {"macro pins" "scan paths" "region to region" "within one region" ports "gate enables"} {
  dict set classes $class {}
}
dict for {key members} $filed {
  dict lappend classes [lindex $key 0] {*}$members
}
dict for {class members} $classes {
  puts [class_line $class $members]
}
puts "mixed_buffers $mixed (timed endpoints of more than one class)"
puts ""
puts $header
foreach key [lsort [dict keys $filed]] {
  lassign $key class detail
  puts [class_line "$class: $detail" [dict get $filed $key]]
}

# Clock stage to routed
# The same endpoints at the fast corner, first with placement parasitics after
# repair, then routed with extracted parasitics. The loss is split into the
# changes of launch clock, data path, capture clock and rest as above.
set compared {}
foreach endpoint [dict keys $cts] {
  if { ![dict exists $routed $endpoint] } {
    continue
  }
  set before [dict get $cts $endpoint]
  set after [dict get $routed $endpoint]
  set loss [expr { [dict get $before slack] - [dict get $after slack] }]
  set changed_cells 0
  foreach cell [dict get $after cells] {
    if { [dict exists $changed $cell] } {
      incr changed_cells
    }
  }
  if { [dict get $before launch] != "" && [dict get $after launch] != "" } {
    set launch [expr { [dict get $after launch] - [dict get $before launch] }]
    set data [expr { ([dict get $after arrival] - [dict get $after launch]) - ([dict get $before arrival] - [dict get $before launch]) }]
  } else {
    set launch 0.0
    set data [expr { [dict get $after arrival] - [dict get $before arrival] }]
  }
  set capture [expr { [dict get $after capture] - [dict get $before capture] }]
  set rest [expr { ([dict get $after required] - [dict get $after capture]) - ([dict get $before required] - [dict get $before capture]) }]
  lappend compared [list $endpoint $loss [dict get $before slack] [dict get $after slack] $launch $data $capture $rest $changed_cells]
}
if { [llength $compared] == 0 } {
  stop "no endpoint is timed in both $::env(CTS_DB) and $::env(ROUTED_DB)"
}

proc loss_line { label rows } {
  if { [llength $rows] == 0 } {
    return [format "%-48s %6d" $label 0]
  }
  set losses [lmap row $rows { lindex $row 1 }]
  set launches [lmap row $rows { lindex $row 4 }]
  set data [lmap row $rows { lindex $row 5 }]
  set captures [lmap row $rows { lindex $row 6 }]
  return [format "%-48s %6d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" $label [llength $rows] [median $losses] \
    [percentile $losses 0.9] [percentile $losses 0.99] [tcl::mathfunc::max {*}$losses] \
    [median $launches] [median $data] [median $captures]]
}

set margin $::env(HOLD_MARGIN)
set near_limit [expr { $margin + 5.0 }]
set unchanged {}
set near {}
set repaired {}
foreach row $compared {
  set same [expr { [lindex $row 8] == 0 }]
  if { $same } {
    lappend unchanged $row
  }
  if { $same && [lindex $row 2] < $near_limit } {
    lappend near $row
  }
  if { [dict exists $served [lindex $row 0]] } {
    lappend repaired $row
  }
}

puts ""
puts "Hold slack lost from the clock stage ([file tail $::env(CTS_DB)], placement parasitics) to the routed database"
puts "([file tail $::env(ROUTED_DB)], [file tail $::env(ROUTED_SPEF)]),"
puts "with medians of the changes. Unchanged paths have no cell that is new or resized since the clock stage."
puts [format "%-48s %6s %7s %7s %7s %7s %7s %7s %7s" endpoints count loss loss_p90 loss_p99 loss_max launch data capture]
puts [loss_line "all" $compared]
puts [loss_line "unchanged paths" $unchanged]
puts [loss_line "in the fanout of a clock-stage hold buffer" $repaired]
puts [loss_line [format "unchanged, below %.0f at the clock stage" $near_limit] $near]
set by_class {}
foreach row $near {
  dict lappend by_class [lindex [class_of [lindex $row 0] [dict get $cts [lindex $row 0]]] 0] $row
}
foreach class [lsort [dict keys $by_class]] {
  puts [loss_line "  $class" [dict get $by_class $class]]
}

proc endpoint_table { title rows } {
  global cts
  puts ""
  puts $title
  puts [format "%-46s %6s %6s %5s %6s %6s %6s %5s %4s  %s" endpoint at_cts routed loss launch data capture rest new start]
  foreach row $rows {
    lassign $row endpoint loss before after launch data capture rest changed_cells
    puts [format "%-46s %6.1f %6.1f %5.1f %+6.1f %+6.1f %+6.1f %+5.1f %4d  %s" $endpoint $before $after $loss \
      $launch $data $capture $rest $changed_cells [dict get $cts $endpoint start]]
  }
}
endpoint_table "Largest losses (ps, loss = capture + rest - launch - data, new = new or resized cells on the path)" \
  [lrange [lsort -real -decreasing -index 1 $compared] 0 19]
endpoint_table "Least routed hold slack" [lrange [lsort -real -index 3 $compared] 0 9]

set losses [lmap row $near { lindex $row 1 }]
puts ""
if { [llength $losses] == 0 } {
  stop "no unchanged endpoint within 5 ps of the hold margin at the clock stage"
}
puts [format "margin_ps %.1f near_endpoints %d loss_median %.1f loss_p99 %.1f loss_max %.1f" $margin [llength $losses] \
  [median $losses] [percentile $losses 0.99] [tcl::mathfunc::max {*}$losses]]
puts "HOLD BUFFERS REPORT DONE"
