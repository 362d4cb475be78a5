# Clock, timing and router reports of the back-end stages

# Clock port, or region gate, that a clock pin hangs under
proc clock_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver [$term getInst]
      }
    }
    if { $driver == "" } {
      return ""
    }
    if { [string match ICG* [[$driver getMaster] getName]] } {
      return [$driver getName]
    }
    set net ""
    foreach term [$driver getITerms] {
      if { [$term isInputSignal] } {
        set net [$term getNet]
      }
    }
  }
  return ""
}

# Clock pins of flops and macros, as {root pin_name} pairs
proc clock_sinks { } {
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] && ![regexp {^(SDF|DFF)} [$master getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isClocked] && [$iterm getNet] != "NULL" } {
        lappend sinks [list [clock_root $iterm] "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

proc latest_arrival { pin_name } {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# The latencies are the late rising arrivals at the slow corner with the
# SDC's derates, so each figure is what setup timing sees.
proc clock_report { file title } {
  set by_root {}
  set early_by_root {}
  foreach sink [clock_sinks] {
    lassign $sink root pin_name
    dict lappend by_root $root [latest_arrival $pin_name]
    dict lappend early_by_root $root [get_property [get_pins $pin_name] arrival_min_rise]
  }

  set lines [list $title "" "Region gates (arrival at CLK, ps)"]
  set gates {}
  foreach root [dict keys $by_root] {
    if { [string match */icg $root] } {
      lappend gates $root
    }
  }
  foreach gate [lsort $gates] {
    lappend lines [format "  %-14s %6.1f" $gate [latest_arrival $gate/CLK]]
  }

  lappend lines "" [format "  %-14s %6s %6s %6s %6s %6s" "Tree" sinks min mean max spread]
  set by_clock {}
  foreach root [lsort [dict keys $by_root]] {
    set values [lsort -real [dict get $by_root $root]]
    set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
    lappend lines [format "  %-14s %6d %6.1f %6.1f %6.1f %6.1f" $root [llength $values] \
      [lindex $values 0] $mean [lindex $values end] [expr { [lindex $values end] - [lindex $values 0] }]]
    set clock [expr { [string match */icg $root] ? "core_clk" : $root }]
    dict lappend by_clock $clock {*}$values
  }

  lappend lines "" [format "  %-14s %6s %9s %6s" "Clock" sinks insertion skew]
  foreach clock [lsort [dict keys $by_clock]] {
    set values [lsort -real [dict get $by_clock $clock]]
    lappend lines [format "  %-14s %6d %9.1f %6.1f" $clock [llength $values] [lindex $values end] \
      [expr { [lindex $values end] - [lindex $values 0] }]]
  }

  # Early arrivals, the fast corner's, which hold sees: the order of the
  # region trees decides the direction of the scan chains that join two
  # regions (flow/regions.tcl)
  lappend lines "" "Region trees, mean early rising arrival (fast corner), ps"
  foreach root [lsort [dict keys $by_root]] {
    if { ![string match */icg $root] } {
      continue
    }
    set values [dict get $early_by_root $root]
    set sum [tcl::mathop::+ {*}$values]
    set count [llength $values]
    lappend lines [format "  %-14s %6d %6.1f" $root $count [expr { $sum / $count }]]
  }

  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}

# Worst slack of each path group at each corner, the total negative slack
# and the worst endpoints
proc timing_report { file title } {
  set channel [open $file w]
  puts $channel "$title\n"
  close $channel
  foreach scene {slow fast} {
    tee -file $file -append [list puts "Corner $scene"]
    tee -file $file -append [list report_checks -scenes $scene -path_delay min_max -format slack_only]
  }
  tee -file $file -append { report_tns -max }
  tee -file $file -append { report_tns -min }
  report_checks -path_delay max -group_path_count 5 -format end >> $file
  report_checks -path_delay min -group_path_count 5 -format end >> $file
  report_checks -path_delay max -fields {slew cap fanout} -format full_clock_expanded >> $file
  report_checks -path_delay min -fields {slew cap fanout} -format full_clock_expanded >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# The router's own count of the violations it left
proc check_route { drc_report } {
  if { ![file exists $drc_report] } {
    utl::error FLW 60 "No router report $drc_report"
  }
  set channel [open $drc_report]
  set violations [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
  close $channel
  if { $violations > 0 } {
    utl::error FLW 61 "The router left $violations violations, listed in $drc_report"
  }
  puts "Router report $drc_report: no violations"
}
