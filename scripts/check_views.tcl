# One timing model and the abstract under a one-instance top, as the chip integrator uses them

set views_dir $::env(VIEWS_DIR)
set mode $::env(MODE)
set corner [string tolower $::env(CORNER)]
set work_dir $::env(WORK_DIR)
set platform_dir $::env(PLATFORM_DIR)
set model tical_${mode}_$corner
set session "$mode [string toupper $corner]"

set failures {}
proc fail { item } {
  global failures
  puts "$item FAIL"
  lappend failures $item
}

proc stop { message } {
  global session
  puts "CHECK VIEWS $session FAIL: $message"
  exit 1
}

proc slurp { file } {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  return $text
}

set netlist $views_dir/tical.v
set lef $views_dir/tical.lef
set liberty $views_dir/$model.lib
set sdc $views_dir/tical_$mode.sdc
set trunk $views_dir/tical_clock_trunk.txt
foreach file [list $netlist $lef $liberty $sdc $trunk] {
  if { ![file exists $file] } {
    stop "$file not found"
  }
}

# Ports
# The netlist's port declarations give the list that the abstract and the
# model must both match, bit for bit.
set ports {}
set channel [open $netlist r]
set header 0
while { [gets $channel line] >= 0 } {
  if { [regexp {^\s*module\s+tical\s*\(} $line] } {
    set header 1
  } elseif { $header && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction msb lsb name] } {
    dict set ports $name [list $direction $msb $lsb]
  } elseif { $header && [regexp {^\s*(wire|endmodule)\M} $line] } {
    break
  }
}
close $channel
if { [dict size $ports] == 0 } {
  stop "no port declarations of module tical in $netlist"
}
set bits {}
dict for {name port} $ports {
  lassign $port direction msb lsb
  if { $msb == "" } {
    dict set bits $name [list $direction $name]
    continue
  }
  for {set index [expr { min($msb, $lsb) }]} {$index <= max($msb, $lsb)} {incr index} {
    dict set bits "$name\[$index\]" [list $direction $name]
  }
}

# Abstract and model
# Any message while they are read counts as a flaw of the view.
proc read_view { command file } {
  utl::redirectStringBegin
  set status [catch { $command $file } message]
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  if { $status } {
    stop "$file unreadable: $message"
  }
  if { [regexp -line {^.*(WARNING|ERROR|Warning|Error).*$} $messages line] } {
    stop "$file read with a message: $line"
  }
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_view read_lef $lef
set master [[ord::get_db] findMaster tical]
if { $master == "NULL" } {
  stop "no macro tical in $lef"
}
read_view read_liberty $liberty

# Ports that the mode holds at a constant, as the model's header names them
if { ![regexp -line {^/\* ports held constant in this mode: (.*) \*/$} [slurp $liberty] -> constant] } {
  stop "$liberty names no ports held constant"
}
set constant_ports {}
foreach item [expr { $constant == "none" ? {} : $constant }] {
  if { ![regexp {^(.+)=[01]$} $item -> bit] || ![dict exists $bits $bit] } {
    stop "$liberty names an unknown constant port: $item"
  }
  lappend constant_ports $bit
}
if { [llength [get_lib_cells -quiet $model/tical]] != 1 } {
  stop "no cell tical in library $model"
}

# Only the inputs' driving cell comes from the kit, at the model's corner.
set drivers [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_[string toupper $corner]_nldm_*.lib*]]
if { [llength $drivers] == 0 } {
  stop "no INVBUF RVT Liberty at [string toupper $corner]"
}
read_liberty [lindex $drivers 0]

set lef_pins {}
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] in {POWER GROUND} } {
    continue
  }
  dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
}
dict for {bit port} $bits {
  set direction [lindex $port 0]
  if { ![dict exists $lef_pins $bit] } {
    fail "missing_pin lef $bit"
  } elseif { [dict get $lef_pins $bit] != $direction } {
    fail "pin_direction lef $bit [dict get $lef_pins $bit]"
  }
  if { [llength [get_lib_pins -quiet $model/tical/$bit]] != 1 } {
    fail "missing_pin liberty $bit"
  }
}
dict for {pin direction} $lef_pins {
  if { ![dict exists $bits $pin] } {
    fail "extra_pin lef $pin"
  }
}
set pin_count [dict size $bits]
puts "ports $pin_count netlist, [dict size $lef_pins] abstract"
if { [llength $failures] > 0 } {
  stop "the abstract or the model does not match the netlist's ports"
}

# One-instance top
file mkdir $work_dir
set top $work_dir/tical_top_${mode}_$corner.v
set channel [open $top w]
puts $channel "module tical_top ([join [dict keys $ports] {, }]);"
dict for {name port} $ports {
  lassign $port direction msb lsb
  puts $channel [expr { $msb == "" ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;" }]
}
puts $channel "  tical block ([join [lmap name [dict keys $ports] { format ".%s(%s)" $name $name }] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $top
link_design tical_top

# Mean clock arrivals at the block's registers
# The SDC gives a port budget against the mean arrival by a reference pin
# inside the block, which the abstract hides. The trunk description's mean
# sink arrival of that clock at this corner stands in for it. It moves an
# input's launch later, and an output's capture.
set means {}
set in_table 0
foreach line [split [slurp $trunk] \n] {
  if { [regexp {^\s+clock\s+corner\s+sinks\s+earliest\s+mean\s+latest} $line] } {
    set in_table 1
  } elseif { $in_table && [regexp {^\s+(\w+)\s+(SS|FF)\s+\d+\s+\S+\s+(\S+)\s} $line -> clock row_corner mean] } {
    dict set means $row_corner $clock $mean
  } elseif { $in_table } {
    break
  }
}
if { [dict size $means] == 0 } {
  stop "no clock domain table in $trunk"
}

# Block constraints at the top's ports
# The SDC is read in an interpreter of its own, whose queries return names
# and whose commands apply them here. Derates are left out, because the
# model was written with them. Clock ports get no driving cell, as in the
# model, whose arcs count from the clock at the block's pin.
set applied {}
set left_out {}
set clock_ports {}
set held_ports {}
set hold_free {}
set referenced 0

# A query's result, or a list of them as write_sdc groups them, as pairs of
# the query and its names
proc object_sets { value } {
  if { [llength $value] == 3 && [lindex $value 0] == "objects" } {
    return [list [lrange $value 1 2]]
  }
  set sets {}
  foreach item $value {
    if { [llength $item] != 3 || [lindex $item 0] != "objects" } {
      return ""
    }
    lappend sets [lrange $item 1 2]
  }
  return $sets
}

proc names_of { value kind } {
  set names {}
  foreach set [object_sets $value] {
    if { [lindex $set 0] == $kind } {
      lappend names {*}[lindex $set 1]
    }
  }
  return $names
}

proc query { kind args } {
  set names [lindex $args end]
  if { [llength $args] != 1 || [string match -* $names] } {
    error "$kind with options [lrange $args 0 end-1]"
  }
  return [list objects $kind $names]
}

proc real { value } {
  set sets [object_sets $value]
  if { $sets == "" } {
    return $value
  }
  set objects {}
  foreach set $sets {
    lassign $set kind names
    lappend objects {*}[$kind $names]
  }
  return $objects
}

proc constraint { command args } {
  global applied left_out clock_ports held_ports hold_free means corner referenced
  set kinds {}
  foreach arg $args {
    foreach set [object_sets $arg] {
      lappend kinds [lindex $set 0]
    }
  }
  switch $command {
    current_design {
      return
    }
    set_timing_derate {
      dict incr left_out "$command (carried by the model)"
      return
    }
    set_input_delay - set_output_delay {
      set index [lsearch -exact $args -reference_pin]
      if { $index >= 0 } {
        set clock [names_of [lindex $args [expr { [lsearch -exact $args -clock] + 1 }]] get_clocks]
        if { [dict exists $means [string toupper $corner] $clock] } {
          set mean [dict get $means [string toupper $corner] $clock]
        } elseif { $corner == "tt" } {
          set mean 0
        } else {
          error "no mean arrival of $clock at [string toupper $corner]"
        }
        set args [lreplace $args $index [expr { $index + 1 }]]
        set value [lindex $args 0]
        set args [lreplace $args 0 0 [expr { $command == "set_input_delay" ? $value + $mean : $value - $mean }]]
        incr referenced
      }
    }
    set_driving_cell {
      set names [names_of [lindex $args end] get_ports]
      set names [lmap name $names { expr { $name in $clock_ports ? [continue] : $name } }]
      if { [llength $names] == 0 } {
        return
      }
      set args [lreplace $args end end [list objects get_ports $names]]
    }
    create_clock {
      lappend clock_ports {*}[names_of [lindex $args end] get_ports]
    }
    set_case_analysis {
      lappend held_ports {*}[names_of [lindex $args end] get_ports]
    }
    set_false_path - set_max_delay - set_min_delay - set_multicycle_path {
      if { [lmap kind $kinds { expr { $kind in {get_ports get_clocks} ? [continue] : $kind } }] != "" } {
        dict incr left_out "$command inside the block"
        return
      }
      set from [lsearch -exact $args -from]
      if { $command == "set_false_path" && "-hold" in $args && $from >= 0 } {
        lappend hold_free {*}[names_of [lindex $args [expr { $from + 1 }]] get_ports]
      }
    }
  }
  # OpenSTA reads the calling commands back as lists to name the SDC line,
  # so the call is built as a list.
  set call [list $command]
  foreach arg $args {
    lappend call [real $arg]
  }
  uplevel #0 $call
  dict incr applied $command
}

set reader [interp create -safe]
foreach command {current_design create_clock set_clock_uncertainty set_propagated_clock set_case_analysis \
    set_driving_cell set_load set_input_delay set_output_delay set_timing_derate set_false_path set_max_delay \
    set_min_delay set_multicycle_path set_disable_timing set_clock_groups set_clock_latency set_input_transition \
    set_max_transition set_max_fanout set_max_capacitance} {
  interp alias $reader $command {} constraint $command
}
foreach kind {get_ports get_clocks get_pins get_cells get_lib_cells get_nets} {
  interp alias $reader $kind {} query $kind
}
if { [catch { $reader eval [slurp $sdc] } message] } {
  stop "$sdc not applied: $message"
}
dict for {command count} $applied {
  puts "sdc_applied $command $count"
}
dict for {command count} $left_out {
  puts "sdc_left_out $count $command"
}
if { $corner == "tt" } {
  puts "sdc_reference_pins $referenced, dropped at TT"
} else {
  puts "sdc_reference_pins $referenced, counted from the trunk description's mean arrival at [string toupper $corner]"
}

# Arcs
# Every port has an arc in the model, apart from those that the mode holds
# at a constant.
set on_arcs {}
foreach edge [join [get_timing_edges -of_objects [get_cells block]]] {
  dict set on_arcs [get_full_name [get_property $edge from_pin]] 1
  dict set on_arcs [get_full_name [get_property $edge to_pin]] 1
}
set with_arcs 0
dict for {bit port} $bits {
  if { [dict exists $on_arcs block/$bit] } {
    incr with_arcs
  } elseif { [lindex $port 1] ni $held_ports && $bit ni $constant_ports } {
    fail "no_arc $model $bit"
  }
}
puts "ports_with_arcs $with_arcs of $pin_count, held by case analysis: [join [lsort -unique $held_ports]],\
  constant in the model: [expr { [llength $constant_ports] > 0 ? [join $constant_ports] : "none" }]"

# Port paths
# Worst slack of each port group, each way. A budgeted port must reach a
# register of the block, or be reached from one, in a timed path.
proc port_slack { bit direction delay } {
  set side [expr { $direction == "input" ? "-from" : "-to" }]
  set ends [find_timing_paths $side [get_ports $bit] -path_delay $delay -unconstrained \
    -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach end $ends {
    if { [$end is_unconstrained] } {
      continue
    }
    set slack [expr { [$end slack] * 1e12 }]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

if { $corner == "tt" } {
  puts "port paths are judged at SS and FF only, since the trunk description gives no TT arrivals"
} else {
  set groups {}
  dict for {bit port} $bits {
    lassign $port direction name
    if { $name in $clock_ports || $name in $held_ports || $bit in $constant_ports } {
      continue
    }
    foreach delay {max min} {
      if { $delay == "min" && $name in $hold_free } {
        continue
      }
      set slack [port_slack $bit $direction $delay]
      if { $slack == "" } {
        fail "unconstrained $delay $bit"
        continue
      }
      dict lappend groups [list $name $direction $delay] $slack
    }
  }
  dict for {group slacks} $groups {
    lassign $group name direction delay
    set worst [tcl::mathfunc::min {*}$slacks]
    set result [expr { $worst >= 0 ? "PASS" : "FAIL" }]
    set figure [expr { $delay == "max" ? "port_setup_ps" : "port_hold_ps" }]
    puts [format "%s %s %s %s %s %d %.1f min 0 %s" $figure $mode [string toupper $corner] $name $direction \
      [llength $slacks] $worst $result]
    if { $result == "FAIL" } {
      lappend failures "$figure $name"
    }
  }
  if { [llength $hold_free] > 0 } {
    puts "hold not judged on [lsort -unique $hold_free], under set_false_path -hold in the SDC"
  }
}

if { [llength $failures] > 0 } {
  puts "CHECK VIEWS $session FAIL: [join [lsort -unique $failures] {, }]"
  exit 1
}
puts "CHECK VIEWS $session PASS"
