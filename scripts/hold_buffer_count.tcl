# Hold buffers of every stage on the final database, by endpoint class
#
# A hold buffer is a cell that a hold repair inserted (leaf name holdN). Its
# stage is the first of the stage databases that holds it, and its class is
# that of the endpoints it reaches, found by walking forward through hold
# buffers and logic to flops, SRAMs, clock gates and ports:
#   scan paths    every endpoint is a scan pin (SI or SE) of a scan flop
#   macro pins    every endpoint is an SRAM pin
#   gate enables  every endpoint is a clock gate's enable
#   registers     every endpoint is a flop's data pin
#   ports         every endpoint is an output port
#   mixed         endpoints of more than one class; "with scan" when a scan
#                 pin is among them
# Buffers on scan paths are the scan-path class and the mixed ones with a
# scan pin, judged against SCAN_LIMIT.

proc stop { message } {
  puts "HOLD BUFFER COUNT FAIL: $message"
  exit 1
}

foreach name {FINAL_DB STAGE_DBS SCAN_LIMIT} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    stop "$name is not set"
  }
}
set stages {}
foreach entry $::env(STAGE_DBS) {
  if { ![regexp {^([a-z_0-9]+)=(.+)$} $entry -> stage file] } {
    stop "stage entry '$entry' is not STAGE=DATABASE"
  }
  if { ![file exists $file] } {
    stop "$file not found"
  }
  lappend stages $stage $file
}
if { ![file exists $::env(FINAL_DB)] } {
  stop "$::env(FINAL_DB) not found"
}

proc hold_name { name } {
  return [regexp {^hold[0-9]+$} [lindex [split $name /] end]]
}

# Hold buffer names of each stage database
set first_stage {}
foreach {stage file} $stages {
  set other [odb::dbDatabase_create]
  odb::read_db $other $file
  set count 0
  foreach inst [[[$other getChip] getBlock] getInsts] {
    set name [$inst getName]
    if { [hold_name $name] } {
      incr count
      if { ![dict exists $first_stage $name] } {
        dict set first_stage $name $stage
      }
    }
  }
  odb::dbDatabase_destroy $other
  puts "stage_database $stage $file hold_buffers $count"
}

read_db $::env(FINAL_DB)
set block [ord::get_db_block]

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

# Endpoint classes reached from a cell's outputs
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

set classes {"scan paths" "macro pins" "gate enables" "registers" "ports" "mixed with scan" "mixed" "no endpoint"}
set table {}
set total 0
set unstaged 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![hold_name $name] } {
    continue
  }
  incr total
  if { [dict exists $first_stage $name] } {
    set stage [dict get $first_stage $name]
  } else {
    set stage final
    incr unstaged
  }
  set kinds [reached_kinds $inst]
  if { [llength $kinds] == 0 } {
    set class "no endpoint"
  } elseif { [llength $kinds] == 1 && $kinds != "unresolved" } {
    set class [lindex $kinds 0]
  } elseif { "scan paths" in $kinds } {
    set class "mixed with scan"
  } else {
    set class "mixed"
  }
  dict incr table [list $class $stage]
}

set stage_names [concat [dict keys $stages] final]
puts ""
puts "Hold buffers on the final database ($::env(FINAL_DB)) by endpoint class and by the stage that inserted them"
puts [format "%-18s %7s [join [lmap stage $stage_names { format %10s $stage }] { }]" class total]
set scan 0
foreach class $classes {
  set row {}
  set sum 0
  foreach stage $stage_names {
    set count [expr { [dict exists $table [list $class $stage]] ? [dict get $table [list $class $stage]] : 0 }]
    lappend row [format %10d $count]
    incr sum $count
  }
  puts [format "%-18s %7d [join $row { }]" $class $sum]
  if { $class in {"scan paths" "mixed with scan"} } {
    incr scan $sum
  }
}
puts "hold_buffers_total $total"
if { $unstaged > 0 } {
  puts "hold buffers in no stage database (counted under final): $unstaged"
}
set verdict [expr { $scan <= $::env(SCAN_LIMIT) ? "PASS" : "FAIL" }]
puts "scan_path_hold_buffers $scan limit $::env(SCAN_LIMIT) $verdict"
