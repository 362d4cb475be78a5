# SRAM clock offset against the flops of each clock domain

proc stop { message } {
  puts "MACRO OFFSET FAIL: $message"
  exit 1
}

foreach name {DATABASE SPEF CORNER WORK_DIR PLATFORM_DIR FLOP_SPREAD_LIMIT MACRO_OFFSET_LIMIT MACRO_OFFSET_LIMIT_ADC} {
  if { ![info exists ::env($name)] } {
    stop "$name is not set"
  }
}
set database $::env(DATABASE)
set spef $::env(SPEF)
set corner $::env(CORNER)
set work_dir $::env(WORK_DIR)
set platform_dir $::env(PLATFORM_DIR)
if { $corner ni {SS FF} } {
  stop "no session for corner $corner"
}
if { $corner == "SS" } {
  foreach name {OFFSET_FILE VIEWS_RUN} {
    if { ![info exists ::env($name)] || $::env($name) == "" } {
      stop "$name is not set"
    }
  }
}
if { ![file exists $database] } {
  stop "$database not found"
}
if { $spef != "" && ![file exists $spef] } {
  stop "$spef not found"
}

# Limits
foreach name {FLOP_SPREAD_LIMIT MACRO_OFFSET_LIMIT MACRO_OFFSET_LIMIT_ADC} {
  if { ![string is double -strict $::env($name)] } {
    stop "$name is not a number"
  }
}
set flop_spread_limit $::env(FLOP_SPREAD_LIMIT)
set offset_limit $::env(MACRO_OFFSET_LIMIT)
set adc_offset_limit $::env(MACRO_OFFSET_LIMIT_ADC)
set skew_limit 80.0
# The clock stage sets each offset with whole delay buffers and leaf sizes on
# placement estimates, and routing moves the arrivals by a few picoseconds
# more, so an offset passes within 5 ps either side of its range.
set offset_tolerance 5.0
set judged_clocks {core_clk adc_clk_a adc_clk_b}
set all_clocks {core_clk adc_clk_a adc_clk_b pclk}
set corner_names {SS "SS (0.63 V, 100 C)" FF "FF (0.77 V, 0 C)"}

set sram_pins {}
foreach word {0 1 2 3 4 5} {
  lappend sram_pins "capture/bank_word\\\[$word\\\].memory/ram/clk"
}
lappend sram_pins coef/memory/ram/clk
foreach fifo {fifo_a fifo_b} {
  lappend sram_pins $fifo/regfile/wclk $fifo/regfile/rclk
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

# Clock network walk
# From each clock port through buffers, inverters and clock gates to the
# clocked pins of flops and macros
set clock_of {}
set macro_of {}
set tree_masters {}
set tree_drivers {}

proc walk { net clock depth } {
  global clock_of macro_of tree_masters tree_drivers
  if { $depth > 64 } {
    stop "clock network of $clock deeper than 64 cells at [$net getName]"
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if { [string match ICG* [$master getName]] } {
      if { [[$iterm getMTerm] getName] == "CLK" } {
        dict set tree_masters [$master getName] 1
        dict set tree_drivers [$inst getName]/GCLK 1
        walk [[$inst findITerm GCLK] getNet] $clock [expr { $depth + 1 }]
      }
    } elseif { [$master isBlock] || [$iterm isClocked] } {
      dict set clock_of $pin $clock
      dict set macro_of $pin [$master isBlock]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} [$master getName]] } {
      dict set tree_masters [$master getName] 1
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          dict set tree_drivers "[$inst getName]/[[$output getMTerm] getName]" 1
          walk [$output getNet] $clock [expr { $depth + 1 }]
        }
      }
    }
  }
}

foreach port $all_clocks {
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    stop "no clock port $port"
  }
  walk [$bterm getNet] $port 0
}
foreach master [dict keys $tree_masters] {
  if { [llength [get_lib_cells -quiet */$master]] == 0 } {
    stop "no $corner Liberty for clock cell $master"
  }
}

# SRAM clock pins
foreach pin $sram_pins {
  if { ![dict exists $clock_of $pin] } {
    stop "no clock reaches SRAM clock pin $pin"
  }
}
dict for {pin is_macro} $macro_of {
  if { $is_macro && $pin ni $sram_pins } {
    stop "macro clock pin $pin is not among the 11 SRAM clock pins"
  }
}

# A flop that no clock port reaches would drop out of the spread unseen.
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if { [$iterm isClocked] && ![dict exists $clock_of $pin] } {
      stop "no clock reaches $pin"
    }
  }
}

# Parasitics
# A routed database is timed with its own SPEF only, since placement
# estimates would ignore its wires.
set routed 0
foreach net [$block getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] != "NULL" } {
    set routed 1
    break
  }
}
if { $spef != "" } {
  if { !$routed } {
    stop "$spef given for $database, which has no routed net"
  }
  read_spef $spef
  set parasitics "parasitics from [file tail $spef]"
} else {
  if { $routed } {
    stop "$database is routed and needs its SPEF"
  }
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

set ::clock_tree_built 1
set ::env(FUNC_SDC) [file normalize [file dirname [info script]]/../constraints/tical_func.sdc]
if { [catch { source [file dirname [info script]]/../flow/read_constraints.tcl } message] } {
  stop "constraints: $message"
}

# Clock nets without parasitics would time as ideal wires.
if { $spef != "" } {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if { ![regexp {Found (\d+) unannotated drivers} $annotation] } {
    stop "no count in the parasitic annotation report"
  }
  set unannotated {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if { [dict exists $tree_drivers $name] || $name in $all_clocks } {
      lappend unannotated $name
    }
  }
  if { [llength $unannotated] > 0 } {
    stop "clock cells without parasitics in $spef: [join [lrange $unannotated 0 4] {, }]"
  }
}

proc arrival { pin } {
  set time [get_property [get_pins $pin] arrival_max_rise]
  if { ![string is double -strict $time] || abs($time) > 1e6 } {
    stop "no clock arrival at $pin"
  }
  return $time
}

set port_arrivals {}
foreach port $all_clocks {
  set time [get_property [sta::get_port_pin [get_ports $port]] arrival_max_rise]
  if { ![string is double -strict $time] || abs($time) > 1e6 } {
    stop "no clock arrival at port $port"
  }
  dict set port_arrivals $port $time
}

proc since_port { pin } {
  global clock_of port_arrivals
  return [expr { [arrival $pin] - [dict get $port_arrivals [dict get $clock_of $pin]] }]
}

proc median { values } {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr { [llength $sorted] / 2 }]]
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

puts "database $database"
puts "parasitics $parasitics"
puts "corner $corner, mode func, late rising arrivals with the SDC's derates, in ps from the clock port"

# Domains
set flop_times {}
set macro_times {}
dict for {pin clock} $clock_of {
  set time [since_port $pin]
  if { [dict get $macro_of $pin] } {
    dict set macro_times $pin $time
  } else {
    dict lappend flop_times $clock $time
  }
}
set domains {}
foreach clock $all_clocks {
  if { ![dict exists $flop_times $clock] } {
    stop "no flop on $clock"
  }
  set times [lsort -real [dict get $flop_times $clock]]
  set with_srams $times
  set srams 0
  dict for {pin time} $macro_times {
    if { [dict get $clock_of $pin] == $clock } {
      lappend with_srams $time
      incr srams
    }
  }
  set with_srams [lsort -real $with_srams]
  set figures [dict create flops [llength $times] earliest [lindex $times 0] median [median $times] \
    latest [lindex $times end] spread [expr { [lindex $times end] - [lindex $times 0] }] srams $srams \
    skew [expr { [lindex $with_srams end] - [lindex $with_srams 0] }]]
  dict set domains $clock $figures
  dict with figures {
    puts [format "domain %s flops %d earliest_ps %.1f median_ps %.1f latest_ps %.1f spread_ps %.1f srams %d skew_with_srams_ps %.1f" \
      $clock $flops $earliest $median $latest $spread $srams $skew]
  }
}

# Launch flops of each SRAM clock pin
# The fan-in of every input pin that the macro's Liberty checks for hold
# against this clock pin is traced back to register clock pins. Flops of
# another clock, ports and pins tied to a constant are counted but not
# averaged, since an offset only means something within one clock.
set checked_pins {}
foreach master {fakeregfile_64x64 fakeram_256x64 fakeram7_256x32} {
  set lib_cell [sta::find_liberty_cell $master]
  if { $lib_cell == "NULL" || $lib_cell == "" } {
    stop "no Liberty cell $master"
  }
  foreach arc_set [$lib_cell timing_arc_sets] {
    if { [$arc_set role] == "hold" } {
      dict lappend checked_pins $master [[$arc_set from] name] [[$arc_set to] name]
    }
  }
}

set macros {}
foreach pin $sram_pins {
  regexp {^(.+)/([^/]+)$} $pin -> inst_name clock_pin
  set inst [$block findInst $inst_name]
  set master [[$inst getMaster] getName]
  set data_pins {}
  foreach {from to} [dict get $checked_pins $master] {
    if { $from == $clock_pin } {
      dict set data_pins $to 1
    }
  }
  set inputs {}
  foreach sta_pin [get_pins -of_objects [get_cells $inst_name]] {
    if { [dict exists $data_pins [get_property $sta_pin lib_pin_name]] } {
      lappend inputs $sta_pin
    }
  }
  if { [llength $inputs] == 0 } {
    stop "no input pin checked against $pin"
  }

  set clock [dict get $clock_of $pin]
  set launch {}
  set others [dict create other_clock 0 macro 0 port 0 constant 0]
  foreach input $inputs {
    foreach start [get_fanin -to $input -startpoints_only -flat] {
      if { [$start is_top_level_port] } {
        dict incr others port
        continue
      }
      if { ![get_property $start is_register_clock] } {
        dict incr others constant
        continue
      }
      set iterm [sta::sta_to_db_pin $start]
      set start_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if { ![dict exists $clock_of $start_pin] } {
        stop "no clock reaches $start_pin, which launches into $pin"
      }
      if { [dict get $macro_of $start_pin] } {
        dict incr others macro
      } elseif { [dict get $clock_of $start_pin] != $clock } {
        dict incr others other_clock
      } else {
        dict set launch $start_pin 1
      }
    }
  }
  if { [dict size $launch] == 0 } {
    stop "no $clock flop launches into $pin"
  }

  set times [lmap start [dict keys $launch] { since_port $start }]
  set arrival [dict get $macro_times $pin]
  set launch_mean [mean $times]
  set domain_median [dict get $domains $clock median]
  set figures [dict create clock $clock arrival $arrival inputs [llength $inputs] flops [llength $times] \
    launch_mean $launch_mean launch_min [tcl::mathfunc::min {*}$times] launch_max [tcl::mathfunc::max {*}$times] \
    from_launch [expr { $launch_mean - $arrival }] from_median [expr { $domain_median - $arrival }]]
  dict set macros $pin $figures
  dict with figures {
    puts [format "macro %s clock %s arrival_ps %.1f inputs %d launch_flops %d launch_mean_ps %.1f launch_min_ps %.1f launch_max_ps %.1f early_of_launch_ps %.1f early_of_median_ps %.1f" \
      $pin $clock $arrival $inputs $flops $launch_mean $launch_min $launch_max $from_launch $from_median]
  }
  puts "macro_other_starts $pin $others"
}

# Verdict
# The fast corner is held to the same limits, because hold at the SRAM pins,
# which the early clock is for, is timed there. Its offsets are not simply
# 0.6 of those at SS, since the long wire to a macro clock pin scales less
# with the corner than the flops' leaves (run eco7: capture bank 5 at
# -14.1 ps at SS and -17.6 ps at FF).
set failures {}
proc verdict { figure object value low high reason } {
  global failures
  set bounds {}
  set result PASS
  if { $low != "" } {
    append bounds [format " min %.0f" $low]
    if { $value < $low } {
      set result FAIL
    }
  }
  append bounds [format " max %.0f" $high]
  if { $value > $high } {
    set result FAIL
  }
  if { $result == "FAIL" } {
    dict lappend failures $reason $object
  }
  puts [format "%s %s %.1f%s %s" $figure $object $value $bounds $result]
}

verdict flop_spread_ps core_clk [dict get $domains core_clk spread] "" $flop_spread_limit "flop spread over the limit"
dict for {pin figures} $macros {
  set offset [dict get $figures from_median]
  set reason [expr { $offset < 0 ? "late SRAM clock" : "SRAM clock early past the planned offset" }]
  set limit [expr { [string match adc_clk* [dict get $figures clock]] ? $adc_offset_limit : $offset_limit }]
  verdict macro_offset_ps $pin $offset [expr { -$offset_tolerance }] [expr { $limit + $offset_tolerance }] $reason
}
foreach clock $judged_clocks {
  verdict skew_with_srams_ps $clock [dict get $domains $clock skew] "" $skew_limit "skew with SRAMs over the limit"
}

set reasons {}
dict for {reason objects} $failures {
  lappend reasons "$reason at [join $objects {, }]"
}
set verdict [expr { [llength $reasons] == 0 ? "MACRO OFFSET PASS" : "MACRO OFFSET FAIL: [join $reasons {; }]" }]

# Figures for the slow session
set stamp [list $database [file size $database] [file mtime $database] \
  [expr { $spef == "" ? "estimates" : [file size $spef] }]]
if { $corner == "FF" } {
  file mkdir $work_dir
  set channel [open $work_dir/macro_offset_ff.tcl w]
  puts $channel [list set fast_stamp $stamp]
  puts $channel [list set fast_domains $domains]
  puts $channel [list set fast_macros $macros]
  close $channel
  puts $verdict
  exit [expr { [llength $reasons] > 0 }]
}

set part $work_dir/macro_offset_ff.tcl
if { ![file exists $part] } {
  puts "MACRO OFFSET FAIL: no FF figures in $part"
  exit 1
}
source $part
if { $fast_stamp != $stamp } {
  puts "MACRO OFFSET FAIL: the FF figures in $part are from another database or SPEF"
  exit 1
}

# Section of the trunk description
set target [expr { [info exists ::env(REPORT_TARGET)] ? $::env(REPORT_TARGET) : "none" }]
set offsets_ss [lmap pin $sram_pins { dict get $macros $pin from_median }]
set offsets_ff [lmap pin $sram_pins { dict get $fast_macros $pin from_median }]
set late_ss [llength [lmap offset $offsets_ss { expr { $offset < 0 ? 1 : [continue] } }]]
set late_ff [llength [lmap offset $offsets_ff { expr { $offset < 0 ? 1 : [continue] } }]]
set range_ss [format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$offsets_ss] [tcl::mathfunc::max {*}$offsets_ss]]
set range_ff [format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$offsets_ff] [tcl::mathfunc::max {*}$offsets_ff]]
if { $late_ss + $late_ff == 0 } {
  set sentence "The SRAM clocks are early by plan, $offset_limit ps at SS ahead of the median flop of their clock\
    domain, and measure $range_ss early at SS and $range_ff at FF, so that the clock pays part of the SRAMs'\
    50 ps hold time."
} else {
  set sentence "The SRAM clocks are planned $offset_limit ps at SS ahead of the median flop of their clock domain,\
    but here some SRAM clock pins arrive after it ($late_ss of [llength $sram_pins] at SS and $late_ff at FF), with\
    offsets of $range_ss at SS and $range_ff at FF."
}

set lines {}
lappend lines "# tical SRAM clock offset" \
  "# written by lowpower/macro_offset.tcl (make $target) from run $::env(VIEWS_RUN), database [file tail $database]" \
  "# Times are late rising arrivals in ps from the clock's block pin, with the 5% OCV derate and $parasitics," \
  "# at [dict get $corner_names SS] and at [dict get $corner_names FF]." ""

set words {}
set line ""
foreach word [split [regsub -all {\s+} $sentence " "] " "] {
  if { [string length "$line $word"] > 100 } {
    lappend words $line
    set line $word
  } else {
    set line [string trim "$line $word"]
  }
}
lappend lines {*}$words $line ""

lappend lines "SRAM clock pins, with the offset from the median flop of the clock domain and from the mean of the" \
  "flops that launch into the SRAM's inputs (from_launch), both positive when the SRAM clock is earlier" \
  [format "  %-40s %-10s %-10s %-10s %-9s %-9s %-14s %s" pin clock arrival_ss arrival_ff offset_ss offset_ff \
    from_launch_ss from_launch_ff]
foreach pin $sram_pins {
  set slow [dict get $macros $pin]
  set fast [dict get $fast_macros $pin]
  lappend lines [format "  %-40s %-10s %-10.1f %-10.1f %-9.1f %-9.1f %-14.1f %.1f" $pin [dict get $slow clock] \
    [dict get $slow arrival] [dict get $fast arrival] [dict get $slow from_median] [dict get $fast from_median] \
    [dict get $slow from_launch] [dict get $fast from_launch]]
}
lappend lines ""

lappend lines "Flops of each clock domain, spread the latest less the earliest flop and skew the same with the" \
  "SRAM clock pins in it" \
  [format "  %-10s %-7s %-6s %-9s %-7s %-7s %-7s %-6s %s" clock corner flops earliest median latest spread srams skew]
foreach clock $all_clocks {
  foreach corner_name {SS FF} {
    set figures [expr { $corner_name == "SS" ? [dict get $domains $clock] : [dict get $fast_domains $clock] }]
    dict with figures {
      lappend lines [format "  %-10s %-7s %-6d %-9.1f %-7.1f %-7.1f %-7.1f %-6d %.1f" $clock $corner_name $flops \
        $earliest $median $latest $spread $srams $skew]
    }
  }
}

file mkdir [file dirname $::env(OFFSET_FILE)]
set channel [open $::env(OFFSET_FILE) w]
puts $channel [join $lines \n]
close $channel
puts "offset_file $::env(OFFSET_FILE)"

puts $verdict
exit [expr { [llength $reasons] > 0 }]
