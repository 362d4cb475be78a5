# Scan hops, flop output nets and their wires, written for scripts/scan_hop_wire.py

proc stop { message } {
  puts "SCAN HOP WIRE FAIL: $message"
  exit 1
}

foreach name {DATABASE OUTPUT} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    stop "$name is not set"
  }
}
if { ![file exists $::env(DATABASE)] } {
  stop "$::env(DATABASE) not found"
}

source [file dirname [info script]]/../flow/clock_source.tcl
source [file dirname [info script]]/../flow/regions.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set out [open $::env(OUTPUT) w]
puts $out "database [file normalize $::env(DATABASE)]"
puts $out "units [$block getDefUnits]"

proc driver_of { net } {
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      return $term
    }
  }
  return ""
}

proc single_input { inst } {
  set inputs {}
  foreach term [$inst getITerms] {
    if { [$term isInputSignal] } {
      lappend inputs $term
    }
  }
  if { [llength $inputs] != 1 } {
    return ""
  }
  return [lindex $inputs 0]
}

# Source of a scan pin: a flop's QN or a scan_in port, through single-input
# cells, as {source {cells from the source on}}
proc scan_source { iterm } {
  set cells {}
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 16 } { incr depth } {
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list port:[$bterm getName] $cells]
      }
    }
    set driver [driver_of $net]
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    if { [string match SDF* [[$inst getMaster] getName]] } {
      return [list [$inst getName] $cells]
    }
    set input [single_input $inst]
    if { $input == "" } {
      return ""
    }
    set cells [linsert $cells 0 [$inst getName]]
    set net [$input getNet]
  }
  return ""
}

# Flop behind a data pin, through single-input cells, for the synchronizer
# pairs that the stitch keeps together
proc data_source { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 16 && $net != "NULL" } { incr depth } {
    set driver [driver_of $net]
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    if { [regexp {^(DFF|SDF)} [[$inst getMaster] getName]] } {
      return $inst
    }
    set input [single_input $inst]
    if { $input == "" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Flops, their regions and hops
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}
if { [llength $flops] == 0 } {
  stop "no scan flops in $::env(DATABASE)"
}

set hop_nets {}
foreach inst $flops {
  set clock_pin [$inst findITerm CLK]
  set part [clock_source $clock_pin]
  if { $part == "core_clk" } {
    set part [clock_region $clock_pin]
  }
  if { $part == "" } {
    stop "no clock region for [$inst getName]"
  }
  set qn [$inst findITerm QN]
  if { [$qn getNet] == "NULL" } {
    stop "[$inst getName] has no QN net"
  }
  set data [data_source [$inst findITerm D]]
  if { $data == "" } {
    set data_flop -
    set data_clock -
  } else {
    set data_flop [$data getName]
    set data_clock [clock_source [$data findITerm CLK]]
    if { $data_clock == "" } {
      set data_clock -
    }
  }
  lassign [$inst getLocation] x y
  puts $out "flop [$inst getName] $part [[$qn getNet] getName] $x $y [clock_source $clock_pin] $data_flop $data_clock"
  dict set hop_nets [[$qn getNet] getName] 1

  set source [scan_source [$inst findITerm SI]]
  if { $source == "" } {
    stop "no scan source for [$inst getName]/SI"
  }
  puts $out "hop [$inst getName] [lindex $source 0] [llength [lindex $source 1]] [join [lindex $source 1]]"
  foreach cell [lindex $source 1] {
    set cell_inst [$block findInst $cell]
    foreach term [$cell_inst getITerms] {
      if { [$term isOutputSignal] } {
        dict set hop_nets [[$term getNet] getName] 1
      }
    }
  }
}

# Chain ends
set index 0
while { [set port [$block findBTerm "scan_out\[$index\]"]] != "NULL" } {
  set gate [driver_of [$port getNet]]
  while { $gate != "" && [single_input [$gate getInst]] != "" } {
    set gate [driver_of [[single_input [$gate getInst]] getNet]]
  }
  if { $gate == "" } {
    stop "scan_out\[$index\] has no gate"
  }
  set input ""
  set source ""
  foreach term [[$gate getInst] getITerms] {
    if { [$term isInputSignal] } {
      set found [scan_source $term]
      if { $found != "" && ![string match port:* [lindex $found 0]] } {
        set input $term
        set source $found
      }
    }
  }
  if { $source == "" } {
    stop "no flop behind scan_out\[$index\]"
  }
  puts $out "end $index [lindex $source 0] [[$gate getInst] getName]/[[$input getMTerm] getName] [llength [lindex $source 1]] [join [lindex $source 1]]"
  foreach cell [lindex $source 1] {
    set cell_inst [$block findInst $cell]
    foreach term [$cell_inst getITerms] {
      if { [$term isOutputSignal] } {
        dict set hop_nets [[$term getNet] getName] 1
      }
    }
  }
  incr index
}
if { $index == 0 } {
  stop "no scan_out ports"
}

# Pin shapes in the block's coordinates
proc pin_shapes { iterm } {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] origin_x origin_y
  set orient [$inst getOrient]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if { $layer == "NULL" || [$layer getType] != "ROUTING" } {
        continue
      }
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y0 [$box yMin]
      set y1 [$box yMax]
      switch $orient {
        R0 { }
        MX { lassign [list [expr { $height - $y1 }] [expr { $height - $y0 }]] y0 y1 }
        MY { lassign [list [expr { $width - $x1 }] [expr { $width - $x0 }]] x0 x1 }
        R180 {
          lassign [list [expr { $width - $x1 }] [expr { $width - $x0 }]] x0 x1
          lassign [list [expr { $height - $y1 }] [expr { $height - $y0 }]] y0 y1
        }
        default { stop "[$inst getName] has orientation $orient" }
      }
      lappend shapes [$layer getName] [expr { $x0 + $origin_x }] [expr { $y0 + $origin_y }] \
        [expr { $x1 + $origin_x }] [expr { $y1 + $origin_y }]
    }
  }
  return $shapes
}

# Routed wire of a net as segments and vias
# Each path of the encoding starts on a layer, and a via moves it to the
# via's other layer at the current point.
proc wire_shapes { net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  set layer ""
  set point ""
  while { 1 } {
    set opcode [$decoder next]
    switch $opcode {
      0 - 1 - 2 - 3 {
        set layer [[$decoder getLayer] getName]
        set point ""
      }
      4 - 5 {
        if { $opcode == 4 } {
          set next [lrange [$decoder getPoint] 0 1]
        } else {
          set next [lrange [$decoder getPoint_ext] 0 1]
        }
        if { $point != "" && $point != $next } {
          lappend shapes [list seg $layer {*}$point {*}$next]
        } elseif { $point == "" } {
          lappend shapes [list node $layer {*}$next]
        }
        set point $next
      }
      6 - 7 {
        if { $opcode == 6 } {
          set via [$decoder getVia]
        } else {
          set via [$decoder getTechVia]
        }
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        if { $point == "" } {
          stop "via without a point on [$net getName]"
        }
        lappend shapes [list via $bottom $top {*}$point]
        if { $layer == $bottom } {
          set layer $top
        } else {
          set layer $bottom
        }
      }
      8 - 9 - 10 - 11 { }
      12 { break }
      default { stop "wire opcode $opcode on [$net getName]" }
    }
  }
  return $shapes
}

# Hop nets in full
foreach name [dict keys $hop_nets] {
  set net [$block findNet $name]
  set driver [driver_of $net]
  if { $driver == "" } {
    stop "$name has no driver"
  }
  puts $out "net $name [[$driver getInst] getName]/[[$driver getMTerm] getName]"
  foreach term [$net getITerms] {
    puts $out "pin $name [[$term getInst] getName] [[[$term getInst] getMaster] getName] [[$term getMTerm] getName] [$term getIoType] [pin_shapes $term]"
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    puts $out "port $name [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach shape [wire_shapes $net] {
    puts $out "[lindex $shape 0] $name [lrange $shape 1 end]"
  }
}

# Routed length of every signal net, for the design's total
set routed 0
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" } {
    continue
  }
  set length 0
  foreach shape [wire_shapes $net] {
    if { [lindex $shape 0] == "seg" } {
      lassign [lrange $shape 2 end] x0 y0 x1 y1
      incr length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
    }
  }
  if { $length > 0 } {
    incr routed
  }
  puts $out "length [$net getName] $length"
}
puts $out "routed_nets $routed"
close $out
puts "Scan flops [llength $flops], hop nets [dict size $hop_nets], routed signal nets $routed"
