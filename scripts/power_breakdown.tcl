# Power classes of a routed database's cells, with their output loads and leakage

proc stop { message } {
  puts "POWER BREAKDOWN FAIL: $message"
  exit 1
}

foreach name {DATABASE SPEF SLOW_LIBS FUNC_SDC OUTPUT} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    stop "$name is not set"
  }
}
set typical_libs [lmap lib $::env(SLOW_LIBS) { string map {_SS_ _TT_} $lib }]
foreach file [list $::env(DATABASE) $::env(SPEF) $::env(FUNC_SDC) {*}$::env(SLOW_LIBS) {*}$typical_libs] {
  if { ![file exists $file] } {
    stop "$file not found"
  }
}

# Liberty and database
# The typical corner gives the loads, as sign-off's power does. The slow
# corner (0.63 V, 100 C) is read only for the cells' leakage, which sign-off
# does not report. The macros' views are typical-only and serve both corners.
define_corners typical slow
foreach slow $::env(SLOW_LIBS) typical $typical_libs {
  read_liberty -corner slow $slow
  read_liberty -corner typical $typical
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The SPEF names its own hierarchy divider, and the database uses /.
set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(SPEF)] 1]
if { $divider == "" } {
  stop "$::env(SPEF) has no DIVIDER line"
}
sta::set_path_divider $divider
read_spef -corner typical $::env(SPEF)
sta::set_path_divider /
read_sdc $::env(FUNC_SDC)

# Workload activity
# Leakage depends on the pins' states. With sign-off's own annotation from its
# run, the typical figure is sign-off's own and the slow one uses the same
# states; without it every pin is taken as high half the time.
if { [info exists ::env(ACTIVITY)] && $::env(ACTIVITY) != "" } {
  if { ![file exists $::env(ACTIVITY)] } {
    stop "$::env(ACTIVITY) not found"
  }
  namespace eval ::so {}
  source $::env(ACTIVITY)
  puts "activity $::env(ACTIVITY)"
} else {
  puts "activity none, every pin high half the time"
}

# Only drivers that drive nothing may lack parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] } {
  stop "no count in the parasitic annotation report"
}
foreach line [split $annotation \n] {
  set pin [string trim $line]
  if { $pin == "" || [string match Found* $pin] } {
    continue
  }
  set net [[get_pins $pin] net]
  if { $net != "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } {
    stop "$pin drives loads but has no parasitics in $::env(SPEF)"
  }
}
set typical [sta::find_scene typical]
set slow [sta::find_scene slow]

# Drive sizes of each cell family and flavour, for sizing by slack
proc drive_size { text } {
  set value [string map {p .} $text]
  return [expr { [string index $value 0] == "." ? double("0$value") : double($value) }]
}
set family_sizes {}
foreach lib_cell [get_lib_cells */*] {
  if { [regexp {^(.+)x([0-9]*p?[0-9]+)[a-z]*_ASAP7_75t_([A-Z]+)$} [get_name $lib_cell] -> family size flavour] } {
    dict set family_sizes "$family $flavour" [drive_size $size] 1
  }
}

proc smaller_sizes { master } {
  if { ![regexp {^(.+)x([0-9]*p?[0-9]+)[a-z]*_ASAP7_75t_([A-Z]+)$} $master -> family size flavour] } {
    return 0
  }
  set own [drive_size $size]
  set count 0
  foreach other [dict keys [dict get $::family_sizes "$family $flavour"]] {
    if { $other < $own } {
      incr count
    }
  }
  return $count
}

# Hold buffer endpoints
# The walk is the one of scripts/hold_buffer_count.tcl, copied unchanged.
proc endpoint_kind { iterm } {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if { [$master isBlock] } {
    return "macro pins"
  }
  set name [$master getName]
  if { [regexp {^(SDF|DFF)} $name] } {
    return [expr { $pin in {SI SE} ? "scan paths" : "registers" }]
  }
  if { [string match ICG* $name] } {
    return "gate enables"
  }
  return ""
}

proc reached_kinds { start } {
  set kinds {}
  set seen [dict create [$start getName] 1]
  set queue [list $start]
  set steps 0
  while { [llength $queue] > 0 && $steps < 2000 } {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    incr steps
    foreach out [$inst getITerms] {
      if { ![$out isOutputSignal] || [$out getNet] == "NULL" } {
        continue
      }
      set net [$out getNet]
      if { [llength [$net getBTerms]] > 0 } {
        dict set kinds ports 1
      }
      foreach load [$net getITerms] {
        if { ![$load isInputSignal] } {
          continue
        }
        set kind [endpoint_kind $load]
        if { $kind != "" } {
          dict set kinds $kind 1
          continue
        }
        set next [$load getInst]
        if { ![dict exists $seen [$next getName]] } {
          dict set seen [$next getName] 1
          lappend queue $next
        }
      }
    }
  }
  if { [llength $queue] > 0 } {
    dict set kinds "unresolved" 1
  }
  return [lsort [dict keys $kinds]]
}

proc hold_kind { inst } {
  set kinds [reached_kinds $inst]
  if { [llength $kinds] == 0 } {
    return "no endpoint"
  } elseif { [llength $kinds] == 1 && $kinds != "unresolved" } {
    return [lindex $kinds 0]
  } elseif { "scan paths" in $kinds } {
    return "mixed with scan"
  }
  return "mixed"
}

# Half perimeter of a set of pins, in um
proc pin_span { iterms } {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      set box [[$iterm getInst] getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    lappend xs $x
    lappend ys $y
  }
  if { [llength $xs] < 2 } {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr { double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $::dbu }]
}

# Units
# A unit is the first level of the hierarchical name. The ECO's copied cells
# sit at the top with the unit's path folded into the name (eco_apb_pclk_side_),
# so they are given back to their unit.
set units {}
foreach inst [$block getInsts] {
  set path [split [string map {\\ {}} [$inst getName]] /]
  if { [llength $path] > 1 } {
    dict set units [lindex $path 0] 1
  }
}
set units [lsort -decreasing -command { apply {{a b} { expr { [string length $a] - [string length $b] } }} } [dict keys $units]]

proc unit_of { path } {
  if { [llength $path] > 1 } {
    return [lindex $path 0]
  }
  if { [regexp {^eco_(.+)$} [lindex $path 0] -> rest] } {
    foreach unit $::units {
      if { [string match "${unit}_*" $rest] } {
        return $unit
      }
    }
  }
  return top
}

set clock_names {^(clock_|clkbuf_)|_driver$}
set repair_names {^(place|input|output|wire|rebuffer|split|load_slew|max_[a-z]+)[0-9]+$}

proc tree_kind { leaf } {
  switch -regexp -- $leaf {
    {^clkbuf_leaf_} { return "leaf" }
    {^clock_(pad|delay)_} { return "delay pads" }
    {^clock_macro} { return "macro feeds" }
    default { return "trunk and branches" }
  }
}

# Classes and loads
set rows {}
set cells {}
set counts {}
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set path [split $name /]
  set leaf [lindex $path end]
  set unit [unit_of $path]
  set db_inst [sta::sta_to_db_inst $inst]
  set master [$db_inst getMaster]
  set master_name [$master getName]

  if { [$master isBlock] } {
    lappend rows [list $name $master_name macro - $unit - - - - - -]
    dict incr counts macro
    continue
  }
  if { [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name] } {
    lappend rows [list $name $master_name physical - $unit - - - - - -]
    dict incr counts physical
    continue
  }
  if { [$inst liberty_cell] == "NULL" } {
    stop "$name ($master_name) has no Liberty cell"
  }

  set outputs {}
  set clock_driver 0
  foreach iterm [$db_inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      lappend outputs $iterm
      if { [[$iterm getNet] getSigType] == "CLOCK" } {
        set clock_driver 1
      }
    }
  }

  set kind -
  if { [string match ICG* $master_name] } {
    set class gate
  } elseif { [regexp {^(SDFH|DFF|DHL|DLL)} $master_name] } {
    set class flop
  } elseif { $clock_driver || [regexp $clock_names $leaf] } {
    set class tree
    set kind [tree_kind $leaf]
  } elseif { [regexp {^hold[0-9]+$} $leaf] } {
    set class hold
    set kind [hold_kind $db_inst]
  } elseif { [regexp $repair_names $leaf -> prefix] } {
    set class repair
    set kind $prefix
  } else {
    set class logic
  }
  dict incr counts $class

  set wire 0.0
  set pins 0.0
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set net [$pin net]
    if { $net == "NULL" } {
      continue
    }
    set wire [expr { $wire + [$net wire_capacitance $typical max] }]
    set pins [expr { $pins + [$net pin_capacitance $typical max] }]
  }

  set loads 0
  set hpwl 0.0
  set hop 0.0
  foreach iterm $outputs {
    set net [$iterm getNet]
    set sinks [lsearch -all -inline -not [$net getITerms] $iterm]
    incr loads [expr { [llength $sinks] + [llength [$net getBTerms]] }]
    if { $class == "flop" } {
      # The scan hop's share is the span that the next flop's SI pin adds.
      set functional {}
      foreach sink $sinks {
        if { [[$sink getMTerm] getName] != "SI" } {
          lappend functional $sink
        }
      }
      set full [pin_span [concat [list $iterm] $sinks]]
      set hpwl [expr { $hpwl + $full }]
      set hop [expr { $hop + $full - [pin_span [concat [list $iterm] $functional]] }]
    }
  }

  lappend rows [list $name $master_name $class $kind $unit $loads \
    [format %.4f [expr { $wire * 1e15 }]] [format %.4f [expr { $pins * 1e15 }]] \
    [format %.3f $hpwl] [format %.3f $hop] [smaller_sizes $master_name]]
  lappend cells $name $inst
}

# Leakage, one corner at a time
# Power is worked out again for the whole design whenever the corner
# changes, so the two corners are never asked for in turn.
set leakage {}
foreach corner {typical slow} {
  set scene [set $corner]
  foreach {name inst} $cells {
    dict set leakage $name $corner [lindex [sta::instance_power $inst $scene] 2]
  }
}

set table [open $::env(OUTPUT) w]
puts $table [join {instance master class kind unit loads wire_ff pin_ff hpwl_um scan_hop_um smaller_sizes leakage_typical_w leakage_slow_w} \t]
foreach row $rows {
  set name [lindex $row 0]
  if { [dict exists $leakage $name] } {
    lappend row [dict get $leakage $name typical] [dict get $leakage $name slow]
  } else {
    lappend row - -
  }
  puts $table [join $row \t]
}
close $table

puts "database $::env(DATABASE)"
puts "parasitics $::env(SPEF)"
puts "unannotated_drivers $unannotated"
foreach class {tree gate flop hold repair logic macro physical} {
  puts [format "class %-9s %7d" $class [expr { [dict exists $counts $class] ? [dict get $counts $class] : 0 }]]
}
puts "classes written to $::env(OUTPUT)"
