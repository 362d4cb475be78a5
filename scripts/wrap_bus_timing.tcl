# Setup and hold of the forward wrap buses on a routed database

proc stop { message } {
  puts "WRAP BUS FAIL: $message"
  exit 1
}

foreach name {DATABASE SPEF FUNC_SDC SLOW_LIBS FAST_LIBS} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    stop "$name is not set"
  }
}
set database $::env(DATABASE)
set spef $::env(SPEF)
foreach file [list $database $spef $::env(FUNC_SDC) {*}$::env(SLOW_LIBS) {*}$::env(FAST_LIBS)] {
  if { ![file exists $file] } {
    stop "$file not found"
  }
}

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set routed 0
foreach net [$block getNets] {
  if { [$net getSigType] == "SIGNAL" && [$net getWire] != "NULL" } {
    set routed 1
    break
  }
}
if { !$routed } {
  stop "$database has no routed signal net"
}

set ::clock_tree_built 1
source [file dirname [info script]]/../flow/read_constraints.tcl
foreach scene {slow fast} {
  read_spef -corner $scene $spef
}

# Drivers without parasitics
# Outputs that drive nothing are listed too, so only drivers on a reported
# path count against the database.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> count] } {
  stop "no count in the parasitic annotation report"
}
set unannotated {}
foreach line [split $annotation \n] {
  dict set unannotated [string trim $line] 1
}

# Database names escape the brackets of bus bits and generate indices,
# which the timer's names do not.
proc plain { name } {
  return [string map {\\ {}} $name]
}

proc pin_location { pin } {
  global block dbu
  if { [$pin is_top_level_port] } {
    set box [[lindex [[$block findBTerm [get_full_name $pin]] getBPins] 0] getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
}

proc distance { from to } {
  lassign $from from_x from_y
  lassign $to to_x to_y
  return [expr { abs($to_x - $from_x) + abs($to_y - $from_y) }]
}

# One path as a dict: slack, start and end, their distance, the wire it runs
# (driver to load, summed over its nets), its cells, the launch clock pin and
# the data pins in order
proc path_summary { path_end } {
  global unannotated
  set path [$path_end path]
  set pins [$path pins]
  set start [[$path start_path] pin]
  set index [lsearch -exact $pins $start]
  set data [lreverse [lrange $pins 0 $index]]
  set wire 0.0
  set cells 0
  set previous ""
  foreach pin $data {
    if { $previous != "" && [$previous is_driver] && [$pin is_load] } {
      set wire [expr { $wire + [distance [pin_location $previous] [pin_location $pin]] }]
    }
    if { [$pin is_driver] } {
      incr cells
      if { [dict exists $unannotated [get_full_name $pin]] } {
        stop "[get_full_name $pin] drives a reported path without parasitics"
      }
    }
    set previous $pin
  }
  set end [$path_end pin]
  return [dict create slack [expr { [$path_end slack] * 1e12 }] start [get_full_name $start] \
    end [get_full_name $end] span [distance [pin_location $start] [pin_location $end]] wire $wire \
    cells $cells clock [lindex $pins [expr { $index + 1 }]] pins $data \
    arrival [expr { [$path_end data_arrival_time] * 1e12 }]]
}

proc path_line { label summary } {
  dict with summary {
    return [format "%s %+.1f from %s to %s span_um %.1f wire_um %.1f cells %d" \
      $label $slack $start $end $span $wire $cells]
  }
}

set checks {setup_ss {max slow} setup_ff {max fast} hold_ss {min slow} hold_ff {min fast}}

# Taps per lane
# Tap j of lane m takes lane m - 1 - j/2 for even j and m + (j+1)/2 for odd
# j. A source past lane 7 is a lane of the next vector, which is still in the
# trim output register (trim_data) and runs straight into the tap multiplier.
set taps 0
foreach module [$block getModInsts] {
  if { [regexp {^skew/lane\[1\]\.north\.skew_lane/tap\[(\d+)\]\.multiply$} [plain [$module getHierarchicalName]] -> tap] } {
    set taps [expr { max($taps, $tap + 1) }]
  }
}
if { $taps == 0 } {
  stop "no tap multiplier under skew/lane\[1\] in $database"
}
puts "database $database"
puts "spef $spef"
puts "taps $taps"

set buses {}
for { set lane 1 } { $lane < 8 } { incr lane } {
  for { set tap 1 } { $tap < $taps } { incr tap 2 } {
    set source [expr { $lane + ($tap + 1) / 2 }]
    if { $source > 7 } {
      lappend buses [list [expr { $source - 8 }] $lane $tap]
    }
  }
}
if { [llength $buses] == 0 } {
  stop "no forward wrap bus at $taps taps"
}

# Registers of each receiving lane
set lane_registers {}
foreach inst [$block getInsts] {
  if { ![regexp {^skew/lane\[(\d)\]\.(north|south)\.skew_lane/} [plain [$inst getName]] -> lane] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isClocked] } {
      dict lappend lane_registers $lane [sta::find_instance [plain [$inst getName]]]
      break
    }
  }
}

# Wrap buses
set worst {}
foreach bus $buses {
  lassign $bus source lane tap
  set name "lane${source}_to_lane${lane}"
  set nets {}
  for { set bit [expr { 12 * $source }] } { $bit < 12 * $source + 12 } { incr bit } {
    set net [sta::find_net "trim_data\[$bit\]"]
    if { $net == "NULL" || $net == "" } {
      stop "no net trim_data\[$bit\] in $database"
    }
    lappend nets $net
  }
  if { ![dict exists $lane_registers $lane] } {
    stop "no register under skew/lane\[$lane\] in $database"
  }
  puts [format "bus %s tap %d nets trim_data\[%d:%d\]" $name $tap [expr { 12 * $source + 11 }] [expr { 12 * $source }]]

  dict for {check setting} $checks {
    lassign $setting delay scene
    set ends [find_timing_paths -through $nets -to [dict get $lane_registers $lane] -path_delay $delay \
      -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if { [llength $ends] == 0 } {
      stop "no $check path from trim_data of lane $source into skew lane $lane"
    }
    set summary [path_summary [lindex $ends 0]]
    puts "[path_line "${check}_ps $name" $summary] endpoints [llength $ends]"
    if { ![dict exists $worst $check] || [dict get $summary slack] < [dict get $worst $check slack] } {
      dict set worst $check $summary
    }

    # Share of the first multiply stage that the bus itself takes, from the
    # launch clock pin to the first pin inside the receiving lane
    if { $check == "setup_ss" } {
      set launch [dict get $summary clock]
      set entry ""
      foreach pin [dict get $summary pins] {
        if { [string match "skew/lane\\\[$lane\\\].*" [get_full_name $pin]] } {
          set entry $pin
          break
        }
      }
      if { $entry == "" } {
        stop "the worst path of $name never enters skew lane $lane"
      }
      set clock_arrival [get_property $launch arrival_max_rise]
      set entry_arrival [expr { max([get_property $entry arrival_max_rise], [get_property $entry arrival_max_fall]) }]
      set output [lindex [dict get $summary pins] 0]
      set output_arrival [expr { max([get_property $output arrival_max_rise], [get_property $output arrival_max_fall]) }]
      set stage [expr { [dict get $summary slack] + [dict get $summary arrival] - $clock_arrival }]
      lassign [pin_location $output] output_x output_y
      lassign [pin_location $entry] entry_x entry_y
      puts [format "bus_delay_ps %s %.1f of %.1f clock_to_output %.1f from %s (%.1f %.1f) to %s (%.1f %.1f) span_um %.1f" \
        $name [expr { $entry_arrival - $clock_arrival }] $stage [expr { $output_arrival - $clock_arrival }] \
        [get_full_name $launch] $output_x $output_y [get_full_name $entry] $entry_x $entry_y \
        [distance [list $output_x $output_y] [list $entry_x $entry_y]]]
    }
  }
}

# Block
# The worst path over all path groups at each corner, against which the buses
# are set
dict for {check setting} $checks {
  lassign $setting delay scene
  set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if { [llength $ends] == 0 } {
    stop "no $check path in $database"
  }
  set summary [path_summary [lindex $ends 0]]
  puts [path_line "${check}_ps block" $summary]
  puts [format "${check}_ps wrap_buses_minus_block %+.1f" [expr { [dict get $worst $check slack] - [dict get $summary slack] }]]
}
puts "WRAP BUS REPORT DONE"
