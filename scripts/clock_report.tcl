# Region gate latency, clock insertion and skew at the slow corner

set database $::env(DATABASE)
set trunk_file $::env(TRUNK_FILE)
set work_dir $::env(WORK_DIR)
set platform_dir $::env(PLATFORM_DIR)
set sdc [file normalize [file dirname [info script]]/../constraints/tical_func.sdc]

set gate_limit 120.0
set insertion_limit 350.0
set skew_limit 80.0
set judged_clocks {core_clk adc_clk_a adc_clk_b}
set region_names {R0 control R1 front R2 "matrix north" R3 "matrix south" R4 capture R5 coefficients}

set failures {}
proc verdict { figure object value limit } {
  global failures
  set result [expr { $value <= $limit ? "PASS" : "FAIL" }]
  if { $result == "FAIL" } {
    lappend failures "$figure $object"
  }
  puts [format "%s %s %.1f max %.0f %s" $figure $object $value $limit $result]
}

proc stop { message } {
  puts "CLOCK REPORT FAIL: $message"
  exit 1
}

if { ![file exists $database] } {
  stop "$database not found"
}

# Slow corner
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
    if { [llength $files] == 0 } {
      stop "no SS Liberty for $group $vt"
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
  set spef $work_dir/[file rootname [file tail $database]]_ss.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set parasitics "extracted with rcx_patterns.rules"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate, database not routed"
}

set ::clock_tree_built 1
read_sdc $sdc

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

foreach port {core_clk adc_clk_a adc_clk_b pclk} {
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    stop "no clock port $port"
  }
  walk [$bterm getNet] $port $port $port 0
}

# Every clocked pin in the block must have been reached from a clock port,
# so that no sink drops out of the figures unseen.
set unreached {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isClocked] && ![dict exists $sink_pins "[$inst getName]/[[$iterm getMTerm] getName]"] } {
      lappend unreached "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

# Clock nets without parasitics would time as ideal wires.
if { $routed } {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if { ![regexp {Found (\d+) unannotated drivers} $annotation -> count] } {
    stop "no count in the parasitic annotation report"
  }
  set unannotated {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if { $name in $clock_drivers } {
      lappend unannotated $name
    }
  }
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
  return [format "%.1f %.1f" [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

puts "database $database"
puts "parasitics $parasitics"
puts "corner SS, late rising arrivals with the SDC's derates"

# Region gates
# Latencies are counted from the clock's arrival at the core_clk port, which
# is zero unless a source latency or the port's driving cell adds to it.
set port_arrival [port_arrival core_clk]
puts [format "port_arrival_ps core_clk %.1f" $port_arrival]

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
  verdict latency_ps [$gate getName] [expr { [arrival [$gate getName]/CLK] - $port_arrival }] $gate_limit
}
set result [expr { [llength $gates] == 6 ? "PASS" : "FAIL" }]
puts "region_gates core_clk [llength $gates] expected 6 $result"
if { $result == "FAIL" } {
  lappend failures "gate count"
}

# Insertion and skew
set arrivals {}
set by_root {}
foreach sink $sinks {
  lassign $sink clock root pin kind
  set time [arrival $pin]
  dict lappend arrivals $clock $time
  dict lappend by_root $root [list $pin $kind $time]
}
foreach clock {core_clk adc_clk_a adc_clk_b pclk} {
  if { ![dict exists $arrivals $clock] } {
    stop "no sink under $clock"
  }
  set times [lsort -real [dict get $arrivals $clock]]
  puts [format "sinks %s %d earliest_ps %.1f latest_ps %.1f" $clock [llength $times] [lindex $times 0] [lindex $times end]]
}
foreach clock $judged_clocks {
  set times [lsort -real [dict get $arrivals $clock]]
  verdict insertion_ps $clock [expr { [lindex $times end] - [port_arrival $clock] }] $insertion_limit
  verdict skew_ps $clock [expr { [lindex $times end] - [lindex $times 0] }] $skew_limit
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
foreach pin $unreached {
  puts "unreached_sink $pin FAIL"
  lappend failures "unreached sink"
}
foreach net $unrouted {
  puts "unrouted_net $net FAIL"
  lappend failures "unrouted net"
}
if { $routed } {
  foreach driver $unannotated {
    puts "unannotated_driver $driver FAIL"
    lappend failures "clock net without parasitics"
  }
}

# Trunk description
set commit unknown
catch {
  set commit [exec git -C [file dirname [info script]] rev-parse --short HEAD]
  if { [exec git -C [file dirname [info script]] status --porcelain --untracked-files=no] != "" } {
    append commit " with uncommitted changes"
  }
}
set bterm [$block findBTerm core_clk]
set pin_box [[lindex [$bterm getBPins] 0] getBBox]
set pin_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]

set lines {}
lappend lines "tical clock trunk (core_clk)" ""
lappend lines "Database $database, commit $commit."
lappend lines "Slow corner (SS, 0.63 V, 100 C), $parasitics."
lappend lines "Arrivals are late rising arrivals from the core_clk pin with the 5% OCV derate, in ps." ""
lappend lines "Clock pin" \
  [format "  core_clk on %s at x %.2f um, y %.2f um" $pin_layer \
    [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu }] [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu }]] ""

lappend lines "Trunk cells between the pin and the region gates, in order of arrival" \
  [format "  %-20s %-22s %-14s %-10s %s" instance cell "x y (um)" "at input" feeds]
set rows {}
dict for {inst root} $cells_above {
  if { $root != "core_clk" || [string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set feeds {}
  foreach term [$inst getITerms] {
    if { [$term isInputSignal] } {
      set input [[$term getMTerm] getName]
    }
    if { [$term isOutputSignal] && [$term getNet] != "NULL" } {
      foreach load [[$term getNet] getITerms] {
        if { ![$load isOutputSignal] } {
          lappend feeds [[$load getInst] getName]
        }
      }
    }
  }
  lappend rows [list [expr { [arrival [$inst getName]/$input] - $port_arrival }] [$inst getName] \
    [[$inst getMaster] getName] [location $inst] [join [lsort $feeds] ", "]]
}
foreach row [lsort -real -index 0 $rows] {
  lassign $row time name cell place feeds
  lappend lines [format "  %-20s %-22s %-14s %-10.1f %s" $name $cell $place $time $feeds]
}
lappend lines ""

lappend lines "Region gates (latency at CLK, sink arrivals from the pin)" \
  [format "  %-7s %-15s %-14s %-20s %-8s %-9s %-8s %-6s %s" region gate "x y (um)" cell latency earliest latest sinks buffers]
foreach gate $gates {
  set name [$gate getName]
  if { ![dict exists $by_root $name] } {
    stop "no sink under region gate $name"
  }
  set times [lsort -real [lmap sink [dict get $by_root $name] { lindex $sink 2 }]]
  set buffers 0
  dict for {inst root} $cells_above {
    if { $root == $name } {
      incr buffers
    }
  }
  lappend lines [format "  %-7s %-15s %-14s %-20s %-8.1f %-9.1f %-8.1f %-6d %d" [dict get $region_of $name] $name \
    [location $gate] [[$gate getMaster] getName] [expr { [arrival $name/CLK] - $port_arrival }] \
    [expr { [lindex $times 0] - $port_arrival }] [expr { [lindex $times end] - $port_arrival }] [llength $times] $buffers]
}
lappend lines ""

lappend lines "Sinks of each region"
foreach gate $gates {
  set name [$gate getName]
  set region [dict get $region_of $name]
  set counts {}
  set macros {}
  foreach sink [dict get $by_root $name] {
    lassign $sink pin kind
    dict incr counts $kind
    if { [string match fake* $kind] } {
      lappend macros $pin
    }
  }
  set parts [lmap kind [lsort [dict keys $counts]] { format "%d %s" [dict get $counts $kind] $kind }]
  lappend lines [format "  %-3s %-14s %s" $region [dict get $region_names $region] [join $parts ", "]]
  if { [llength $macros] > 0 } {
    lappend lines "      macro clock pins: [join [lsort $macros] {, }]"
  }
}
lappend lines [format "  sinks of core_clk outside every region: %d" $ungated] ""

lappend lines "Other clocks" [format "  %-10s %-6s %-10s %-10s %s" clock sinks earliest latest skew]
foreach clock {adc_clk_a adc_clk_b pclk} {
  set times [lsort -real [dict get $arrivals $clock]]
  lappend lines [format "  %-10s %-6d %-10.1f %-10.1f %.1f" $clock [llength $times] [lindex $times 0] [lindex $times end] \
    [expr { [lindex $times end] - [lindex $times 0] }]]
}

file mkdir [file dirname $trunk_file]
set channel [open $trunk_file w]
puts $channel [join $lines \n]
close $channel
puts "trunk_file $trunk_file"

if { !$routed } {
  lappend failures "not routed"
  puts "routed $database no FAIL"
}
if { [llength $failures] > 0 } {
  puts "CLOCK REPORT FAIL: [join [lsort -unique $failures] {, }]"
  exit 1
}
puts "CLOCK REPORT PASS"
