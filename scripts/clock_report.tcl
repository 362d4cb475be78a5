# Region gate latency, clock insertion and skew, and the core_clk trunk description

set database $::env(DATABASE)
set trunk_file $::env(TRUNK_FILE)
set work_dir $::env(WORK_DIR)
set platform_dir $::env(PLATFORM_DIR)
set corner [expr { [info exists ::env(CORNER)] ? $::env(CORNER) : "SS" }]
set mode [expr { [info exists ::env(MODE)] ? $::env(MODE) : "func" }]
set sdc [file normalize [file dirname [info script]]/../constraints/tical_$mode.sdc]
if { $mode == "func" && [info exists ::env(FUNC_SDC)] } {
  set sdc $::env(FUNC_SDC)
}

set gate_limit 120.0
set insertion_limit 350.0
set skew_limit 80.0
set judged_clocks {core_clk adc_clk_a adc_clk_b}
set all_clocks {core_clk adc_clk_a adc_clk_b pclk}
set region_names {R0 control R1 front R2 "matrix north" R3 "matrix south" R4 capture R5 coefficients}
set corner_names {SS "SS (0.63 V, 100 C)" FF "FF (0.77 V, 0 C)"}

set failures {}
proc verdict { figure object value limit { bound max } } {
  global failures
  set result [expr { ($bound == "max" ? $value <= $limit : $value >= $limit) ? "PASS" : "FAIL" }]
  if { $result == "FAIL" } {
    lappend failures "$figure $object"
  }
  puts [format "%s %s %.1f %s %.0f %s" $figure $object $value $bound $limit $result]
}

proc stop { message } {
  puts "CLOCK REPORT FAIL: $message"
  exit 1
}

# The slow functional session judges the targets and writes the trunk
# description. The fast corner and the shift mode each run in a session of
# their own and leave their figures for it.
set session "$corner $mode"
if { $session ni {{SS func} {FF func} {SS shift}} } {
  stop "no session for corner $corner in mode $mode"
}
set main [expr { $session == "SS func" }]
if { ![file exists $database] } {
  stop "$database not found"
}

# Corner
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
    if { [llength $files] == 0 } {
      stop "no $corner Liberty for $group $vt"
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeregfile_64x64 fakeram_256x64 fakeram7_256x32} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics
# A database without routed wires gets placement estimates, so that the
# figures can be followed before routing, but it never passes.
set routed 0
foreach net [$block getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] != "NULL" } {
    set routed 1
    break
  }
}
if { $routed } {
  # A net named like an instance comes back from SPEF without its inner
  # nodes, since the reader takes NAME:1 for pin 1 of that instance. Such
  # nets are renamed in this session only.
  foreach net [$block getNets] {
    if { [$block findInst [$net getName]] != "NULL" } {
      $net rename "net_[$net getId]"
    }
  }
  file mkdir $work_dir
  set spef $work_dir/[file rootname [file tail $database]]_[string tolower $corner]_$mode.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set parasitics "extracted parasitics (rcx_patterns.rules)"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate, database not routed"
}

set ::clock_tree_built 1
read_sdc $sdc
if { $mode == "shift" } {
  source [file dirname [info script]]/../flow/shift_case.tcl
  if { [catch { hold_test_mode_outside_gates } message] } {
    stop $message
  }
}

# Clock network walk
# From a clock port down through buffers, inverters and clock gates to the
# clocked pins of flops, latches and macros. Each sink is filed under the
# last clock gate above it, or under the port where there is none. Every
# other load on a clock net is reported and fails.
set cells_above {}
set sinks {}
set sink_pins {}
set gates_of {}
set clock_drivers {}
set unrouted {}
set other_loads {}

proc is_repeater { master } {
  return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

proc sink_kind { master } {
  set name [$master getName]
  if { [$master isBlock] } {
    return $name
  }
  if { [regexp {^SDF} $name] } {
    return "scan flop"
  }
  if { [regexp {^(DFF|ASYNC)} $name] } {
    return flop
  }
  if { [regexp {^(DHL|DLL)} $name] } {
    return latch
  }
  return "other cell"
}

proc walk { net driver clock gate depth } {
  global cells_above sinks sink_pins gates_of clock_drivers unrouted other_loads routed
  if { $depth > 64 } {
    stop "clock network of $clock deeper than 64 cells at [$net getName]"
  }
  lappend clock_drivers $driver
  set terms [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] }]
  if { $routed && $terms > 1 && [$net getWire] == "NULL" } {
    lappend unrouted [$net getName]
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if { [string match ICG* [$master getName]] } {
      if { [[$iterm getMTerm] getName] != "CLK" } {
        lappend other_loads [list $clock $pin]
        continue
      }
      dict lappend gates_of $clock $inst
      dict set cells_above $inst $gate
      walk [[$inst findITerm GCLK] getNet] [$inst getName]/GCLK $clock [$inst getName] [expr { $depth + 1 }]
    } elseif { [$master isBlock] || [$iterm isClocked] } {
      lappend sinks [list $clock $gate $pin [sink_kind $master]]
      dict set sink_pins $pin 1
    } elseif { [is_repeater $master] } {
      dict set cells_above $inst $gate
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          walk [$output getNet] "[$inst getName]/[[$output getMTerm] getName]" $clock $gate [expr { $depth + 1 }]
        }
      }
    } else {
      lappend other_loads [list $clock $pin]
    }
  }
}

foreach port $all_clocks {
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    stop "no clock port $port"
  }
  walk [$bterm getNet] $port $port $port 0
}

if { ![dict exists $gates_of core_clk] } {
  stop "no clock gate under core_clk"
}
set gates [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } [dict get $gates_of core_clk]]
set region_of {}
foreach gate $gates {
  if { ![regexp {gate_r([0-9])/} [$gate getName] -> index] } {
    stop "clock gate [$gate getName] belongs to no region"
  }
  dict set region_of [$gate getName] R$index
}

proc arrival { pin } {
  set time [get_property [get_pins $pin] arrival_max_rise]
  if { ![string is double -strict $time] || abs($time) > 1e6 } {
    stop "no clock arrival at $pin"
  }
  return $time
}

proc port_arrival { port } {
  set time [get_property [sta::get_port_pin [get_ports $port]] arrival_max_rise]
  if { ![string is double -strict $time] || abs($time) > 1e6 } {
    stop "no clock arrival at port $port"
  }
  return $time
}

proc location { inst } {
  global dbu
  set box [$inst getBBox]
  return [list [format %.1f [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]] \
    [format %.1f [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]]
}

puts "database $database"
puts "parasitics $parasitics"
puts "corner $corner, mode $mode, late rising arrivals with the SDC's derates"

# Arrivals
# Everything is counted from the clock's arrival at its port, which is zero
# unless a source latency or the port's driving cell adds to it. The shift
# session needs none of them.
set figures {}
if { $mode == "func" } {
  set port_arrival [port_arrival core_clk]
  puts [format "port_arrival_ps core_clk %.1f" $port_arrival]

  foreach gate $gates {
    set name [$gate getName]
    dict set figures latency $name [expr { [arrival $name/CLK] - $port_arrival }]
  }

  set by_root {}
  set arrivals {}
  foreach sink $sinks {
    lassign $sink clock root pin kind
    set time [expr { [arrival $pin] - [port_arrival $clock] }]
    dict lappend arrivals $clock $time
    dict lappend by_root $root [list $pin $kind $time]
  }
  foreach gate $gates {
    set name [$gate getName]
    if { ![dict exists $by_root $name] } {
      stop "no sink under region gate $name"
    }
    set times [lsort -real [lmap sink [dict get $by_root $name] { lindex $sink 2 }]]
    dict set figures region $name [list [lindex $times 0] [lindex $times end] [llength $times]]
  }
  foreach clock $all_clocks {
    if { ![dict exists $arrivals $clock] } {
      stop "no sink under $clock"
    }
    set times [lsort -real [dict get $arrivals $clock]]
    set average [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
    dict set figures domain $clock [list [llength $times] [lindex $times 0] $average [lindex $times end]]
    puts [format "sinks %s %d earliest_ps %.1f mean_ps %.1f latest_ps %.1f" $clock [llength $times] \
      [lindex $times 0] $average [lindex $times end]]
  }

  # Trunk cells, each at its input
  dict for {inst root} $cells_above {
    if { $root != "core_clk" || [string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    foreach term [$inst getITerms] {
      if { [$term isInputSignal] } {
        set input [[$term getMTerm] getName]
      }
    }
    dict set figures trunk [$inst getName] [expr { [arrival [$inst getName]/$input] - $port_arrival }]
  }
}

# Gate enables
# Every startpoint in the fan-in of a gate's ENA pin is timed to that pin
# alone. The check's required time, less its clock latency and plus its
# margin, gives the cycles it spans, so a multicycle path shows as well as a
# false path or a max or min delay. Ports are listed apart, because a reset
# asserts without a clock.
proc path_kind { start pin delay } {
  set ends [find_timing_paths -from $start -to $pin -path_delay $delay -unconstrained \
    -group_path_count 1 -endpoint_path_count 1]
  if { [llength $ends] == 0 } {
    return [list no_path ""]
  }
  set end [lindex $ends 0]
  if { [$end is_unconstrained] } {
    return [list unconstrained ""]
  }
  set slack [expr { [$end slack] * 1e12 }]
  if { [$end is_path_delay] } {
    return [list ${delay}_delay $slack]
  }
  if { ![$end is_check] } {
    return [list other $slack]
  }
  set period [[$end target_clk] period]
  set base [expr { [$end data_required_time] - [$end target_clk_delay] }]
  if { $delay == "max" } {
    set cycles [expr { round(($base + [$end margin]) / $period) }]
    return [list [expr { $cycles == 1 ? "setup" : "multicycle_setup_$cycles" }] $slack]
  }
  set cycles [expr { round(($base - [$end margin]) / $period) }]
  return [list [expr { $cycles == 0 ? "hold" : "multicycle_hold_$cycles" }] $slack]
}

set enables {}
if { $corner == "SS" } {
  with_output_to_variable disabled { report_disabled_edges }
  foreach gate $gates {
    set name [$gate getName]
    set pin [get_pins $name/ENA]
    set enabled {}
    foreach start [get_fanin -to $pin -startpoints_only -flat -trace_arcs enabled] {
      dict set enabled [get_full_name $start] 1
    }
    set paths {}
    foreach start [get_fanin -to $pin -startpoints_only -flat -trace_arcs all] {
      set start_name [get_full_name $start]
      set kind [expr { [string first / $start_name] < 0 ? "port" : "register" }]
      if { ![dict exists $enabled $start_name] } {
        lappend paths [list $start_name $kind blocked blocked ""]
        continue
      }
      lassign [path_kind $start $pin max] setup slack
      lassign [path_kind $start $pin min] hold
      lappend paths [list $start_name $kind $setup $hold $slack]
    }

    # Arcs switched off by set_disable_timing or to break a loop
    set cone {}
    foreach cell [get_fanin -to $pin -flat -only_cells -trace_arcs all] {
      dict set cone [get_full_name $cell] 1
    }
    set cut {}
    foreach line [split $disabled \n] {
      if { [regexp {^(\S+)\s.*\m(constraint|loop)$} $line -> inst reason] && [dict exists $cone $inst] } {
        lappend cut "$inst $reason"
      }
    }
    dict set enables $name [list $paths [lsort -unique $cut]]
  }
}

proc ps { value } {
  return [expr { [string is double -strict $value] ? [format %.1f $value] : $value }]
}

# Figures for the slow functional session
set stamp [list $database [file size $database] [file mtime $database]]
if { !$main } {
  dict for {name latency} [expr { [dict exists $figures latency] ? [dict get $figures latency] : {} }] {
    puts [format "part_latency_ps %s %.1f" $name $latency]
  }
  dict for {name enable} $enables {
    foreach path [lindex $enable 0] {
      puts "part_enable_path $mode $name [lrange $path 0 3] [ps [lindex $path 4]]"
    }
    foreach arc [lindex $enable 1] {
      puts "part_enable_cut_arc $mode $name $arc"
    }
  }
  file mkdir $work_dir
  set channel [open $work_dir/clock_report_[string tolower $corner]_$mode.tcl w]
  puts $channel [list set part_stamp $stamp]
  puts $channel [list set part_figures $figures]
  puts $channel [list set part_enables $enables]
  close $channel
  puts "CLOCK REPORT PART $corner $mode written"
  exit 0
}

# Figures of the other sessions
set fast {}
set shift_enables {}
foreach part {ff_func ss_shift} {
  set file $work_dir/clock_report_$part.tcl
  if { ![file exists $file] } {
    puts "part $part missing FAIL"
    lappend failures "no $part figures"
    continue
  }
  source $file
  if { $part_stamp != $stamp } {
    puts "part $part from another database FAIL"
    lappend failures "stale $part figures"
    continue
  }
  if { $part == "ff_func" } {
    set fast $part_figures
  } else {
    set shift_enables $part_enables
  }
}
set enables_of [dict create func $enables shift $shift_enables]

proc fast { args } {
  global fast
  if { ![dict exists $fast {*}$args] } {
    return "-"
  }
  return [dict get $fast {*}$args]
}

# Region gates
foreach gate $gates {
  set name [$gate getName]
  verdict latency_ps $name [dict get $figures latency $name] $gate_limit
}
set result [expr { [llength $gates] == 6 ? "PASS" : "FAIL" }]
puts "region_gates core_clk [llength $gates] expected 6 $result"
if { $result == "FAIL" } {
  lappend failures "gate count"
}
foreach gate $gates {
  set name [$gate getName]
  puts "latency_ff_ps $name [ps [fast latency $name]]"
}

# Insertion and skew
foreach clock $judged_clocks {
  lassign [dict get $figures domain $clock] count earliest average latest
  verdict insertion_ps $clock $latest $insertion_limit
  verdict skew_ps $clock [expr { $latest - $earliest }] $skew_limit
}
foreach clock $all_clocks {
  lassign [fast domain $clock] count earliest average latest
  if { $count == "-" } {
    continue
  }
  puts [format "sinks_ff %s %d earliest_ps %.1f mean_ps %.1f latest_ps %.1f" $clock $count $earliest $average $latest]
}

# Structure
set ungated 0
foreach sink $sinks {
  if { [lindex $sink 0] == "core_clk" && [lindex $sink 1] == "core_clk" } {
    incr ungated
  }
}
puts "ungated_sinks core_clk $ungated max 0 [expr { $ungated == 0 ? "PASS" : "FAIL" }]"
if { $ungated > 0 } {
  lappend failures "ungated sinks"
}
foreach load $other_loads {
  puts "other_load [lindex $load 0] [lindex $load 1] FAIL"
  lappend failures "other load"
}

# Every clocked pin in the block must have been reached from a clock port,
# so that no sink drops out of the figures unseen.
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isClocked] && ![dict exists $sink_pins "[$inst getName]/[[$iterm getMTerm] getName]"] } {
      puts "unreached_sink [$inst getName]/[[$iterm getMTerm] getName] FAIL"
      lappend failures "unreached sink"
    }
  }
}
foreach net $unrouted {
  puts "unrouted_net $net FAIL"
  lappend failures "unrouted net"
}

# Clock nets without parasitics would time as ideal wires.
if { $routed } {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if { ![regexp {Found (\d+) unannotated drivers} $annotation -> count] } {
    stop "no count in the parasitic annotation report"
  }
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if { $name in $clock_drivers } {
      puts "unannotated_driver $name FAIL"
      lappend failures "clock net without parasitics"
    }
  }
}

# Gate enables at SS in both modes
# A register reaches ENA through a plain setup and hold check, or not at all
# where the mode's case analysis blocks it. Anything else on a register path,
# or an arc cut in the enable's fan-in, is an exception and fails. Port paths
# are listed with what bounds them.
set exception_rows {}
foreach mode_name {func shift} {
  set mode_enables [dict get $enables_of $mode_name]
  set register_paths 0
  set excepted {}
  set port_kinds {}
  foreach gate $gates {
    set name [$gate getName]
    if { ![dict exists $mode_enables $name] } {
      puts "enable_setup_ps $mode_name $name none FAIL"
      lappend failures "no $mode_name enable figures"
      continue
    }
    lassign [dict get $mode_enables $name] paths cut
    set worst ""
    foreach path $paths {
      lassign $path start kind setup hold slack
      if { $kind == "port" } {
        dict lappend port_kinds $start "setup $setup, hold $hold"
        continue
      }
      if { $setup == "blocked" && $hold == "blocked" } {
        continue
      }
      incr register_paths
      if { $setup != "setup" || $hold != "hold" } {
        lappend excepted "$start to $name: setup $setup, hold $hold"
        continue
      }
      if { $worst == "" || $slack < $worst } {
        set worst $slack
      }
    }
    foreach arc $cut {
      lappend excepted "$name fan-in arc $arc"
    }
    if { $worst == "" } {
      puts "enable_setup_ps $mode_name $name none FAIL"
      lappend failures "$mode_name enable of $name not timed"
      continue
    }
    verdict enable_setup_ps "$mode_name $name" $worst 0 min
    dict set enable_slack $mode_name $name $worst
  }
  set result [expr { [llength $excepted] == 0 && $register_paths > 0 ? "PASS" : "FAIL" }]
  puts "enable_exceptions $mode_name register_paths $register_paths excepted [llength $excepted] $result"
  if { $register_paths == 0 } {
    lappend failures "no $mode_name enable paths"
  }
  dict set register_counts $mode_name $register_paths
  foreach item $excepted {
    puts "enable_exception $mode_name $item FAIL"
    lappend failures "$mode_name enable exception"
    lappend exception_rows [list $mode_name $item]
  }
  dict for {port kinds} $port_kinds {
    puts "enable_port_path $mode_name $port [join [lsort -unique $kinds] {; }]"
    dict set port_rows $mode_name $port [join [lsort -unique $kinds] {; }]
  }
}

if { !$routed } {
  lappend failures "not routed"
  puts "routed $database no FAIL"
}

# Trunk description
set bterm [$block findBTerm core_clk]
set pin_box [[lindex [$bterm getBPins] 0] getBBox]
set pin_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
set target [expr { [info exists ::env(REPORT_TARGET)] ? $::env(REPORT_TARGET) : "none" }]

set lines {}
lappend lines "# tical core_clk trunk description" \
  "# written by scripts/clock_report.tcl (make $target) from run $::env(VIEWS_RUN), final stage key $::env(VIEWS_KEY)" \
  "# Format: plain text in sections, each a title, a header row and rows of space-separated columns." \
  "# Times are in ps from the clock's block pin and places in um." "" \
  "Late rising arrivals with the 5% OCV derate and $parasitics," \
  "at [dict get $corner_names SS] and at [dict get $corner_names FF]." ""

lappend lines "Clock pin" \
  [format "  %-9s %-6s %-8s %s" pin layer x y] \
  [format "  %-9s %-6s %-8.2f %.2f" core_clk $pin_layer [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu }] \
    [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu }]] ""

lappend lines "Trunk cells between the pin and the region gates, in order of arrival at SS" \
  [format "  %-5s %-18s %-20s %-6s %-5s %-6s %-6s %s" order instance cell x y ss ff feeds]
set rows {}
dict for {name time} [dict get $figures trunk] {
  set inst [$block findInst $name]
  set feeds {}
  foreach term [$inst getITerms] {
    if { [$term isOutputSignal] && [$term getNet] != "NULL" } {
      foreach load [[$term getNet] getITerms] {
        if { ![$load isOutputSignal] } {
          lappend feeds [[$load getInst] getName]
        }
      }
    }
  }
  lappend rows [list $time $name [[$inst getMaster] getName] [location $inst] [join [lsort $feeds] ,]]
}
set order 0
foreach row [lsort -real -index 0 $rows] {
  lassign $row time name cell place feeds
  lappend lines [format "  %-5d %-18s %-20s %-6s %-5s %-6.1f %-6s %s" [incr order] $name $cell {*}$place $time \
    [ps [fast trunk $name]] $feeds]
}
lappend lines ""

lappend lines "Region gates, latency at CLK and sink arrivals" \
  [format "  %-6s %-12s %-18s %-6s %-5s %-10s %-10s %-11s %-9s %-11s %-9s %-6s %s" region gate cell x y \
    latency_ss latency_ff earliest_ss latest_ss earliest_ff latest_ff sinks buffers]
foreach gate $gates {
  set name [$gate getName]
  set buffers 0
  dict for {inst root} $cells_above {
    if { $root == $name } {
      incr buffers
    }
  }
  lassign [dict get $figures region $name] earliest latest count
  set fast_region [fast region $name]
  lappend lines [format "  %-6s %-12s %-18s %-6s %-5s %-10.1f %-10s %-11.1f %-9.1f %-11s %-9s %-6d %d" \
    [dict get $region_of $name] $name [[$gate getMaster] getName] {*}[location $gate] \
    [dict get $figures latency $name] [ps [fast latency $name]] $earliest $latest \
    [ps [lindex $fast_region 0]] [ps [lindex $fast_region 1]] $count $buffers]
}
lappend lines ""

lappend lines "Sinks of each region" \
  [format "  %-6s %-10s %-5s %-5s %-6s %-48s %s" region scan_flops flops other macros macro_clock_pins contents]
foreach gate $gates {
  set name [$gate getName]
  set region [dict get $region_of $name]
  set counts {}
  set macros {}
  foreach sink $sinks {
    lassign $sink clock root pin kind
    if { $root != $name } {
      continue
    }
    if { [string match fake* $kind] } {
      lappend macros $pin
    } else {
      dict incr counts $kind
    }
  }
  set scan_flops [expr { [dict exists $counts "scan flop"] ? [dict get $counts "scan flop"] : 0 }]
  set flops [expr { [dict exists $counts flop] ? [dict get $counts flop] : 0 }]
  set other [expr { [tcl::mathop::+ 0 {*}[dict values $counts]] - $scan_flops - $flops }]
  lappend lines [format "  %-6s %-10d %-5d %-5d %-6d %-48s %s" $region $scan_flops $flops $other [llength $macros] \
    [expr { [llength $macros] > 0 ? [join [lsort $macros] ,] : "-" }] [dict get $region_names $region]]
}
lappend lines [format "  sinks of core_clk outside every region: %d" $ungated] ""

lappend lines "Clock domains, insertion the latest sink arrival and skew the latest less the earliest" \
  [format "  %-10s %-7s %-6s %-9s %-7s %-7s %-10s %s" clock corner sinks earliest mean latest insertion skew]
foreach clock $all_clocks {
  foreach corner_name {SS FF} {
    set domain [expr { $corner_name == "SS" ? [dict get $figures domain $clock] : [fast domain $clock] }]
    lassign $domain count earliest average latest
    if { $count == "-" } {
      lappend lines [format "  %-10s %-7s -" $clock $corner_name]
      continue
    }
    lappend lines [format "  %-10s %-7s %-6d %-9.1f %-7.1f %-7.1f %-10.1f %.1f" $clock $corner_name $count \
      $earliest $average $latest $latest [expr { $latest - $earliest }]]
  }
}
lappend lines ""

lappend lines "Gate enables, worst setup slack at SS from a register into ENA" \
  [format "  %-6s %-12s %-7s %s" region gate func shift]
foreach gate $gates {
  set name [$gate getName]
  set row {}
  foreach mode_name {func shift} {
    lappend row [expr { [info exists enable_slack] && [dict exists $enable_slack $mode_name $name] ? \
      [format %.1f [dict get $enable_slack $mode_name $name]] : "-" }]
  }
  lappend lines [format "  %-6s %-12s %-7s %s" [dict get $region_of $name] $name {*}$row]
}
lappend lines "  In shift, test_mode is held at 1 on every load but the gates' SE pins, which OpenSTA would" \
  "  otherwise take as closing the gates." ""

lappend lines "Timing exceptions on the enable paths, from the timer's path of each startpoint to each ENA pin" \
  "at SS (setup and hold: a single-cycle check; max_delay, min_delay, multicycle_*: the SDC's exception;" \
  "no_path: a false path; blocked: every arc switched off by the mode's case analysis or, for the" \
  "reset synchronizers' preset arcs, by the timer's default; arcs cut by set_disable_timing fail)" \
  [format "  %-6s %-10s %s" mode from paths]
foreach mode_name {func shift} {
  set items [lmap row $exception_rows { expr { [lindex $row 0] == $mode_name ? [lindex $row 1] : [continue] } }]
  lappend lines [format "  %-6s %-10s %s" $mode_name registers \
    [expr { [llength $items] == 0 ? "none on [dict get $register_counts $mode_name] paths, each a single-cycle setup and hold check" : \
      [join $items {; }] }]]
  if { [info exists port_rows] && [dict exists $port_rows $mode_name] } {
    dict for {port kinds} [dict get $port_rows $mode_name] {
      lappend lines [format "  %-6s %-10s %s" $mode_name $port $kinds]
    }
  }
}

file mkdir [file dirname $trunk_file]
set channel [open $trunk_file w]
puts $channel [join $lines \n]
close $channel
puts "trunk_file $trunk_file"

if { [llength $failures] > 0 } {
  puts "CLOCK REPORT FAIL: [join [lsort -unique $failures] {, }]"
  exit 1
}
puts "CLOCK REPORT PASS"
