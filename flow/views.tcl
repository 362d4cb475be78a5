# Hand-off views of tical, one kind of view per session

set view $::env(VIEW)
set views_dir $::env(VIEWS_DIR)

if { [info exists ::env(CORNER_LIBS)] } {
  foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(FINAL_DB)
set block [ord::get_db_block]

# Nets named like their buffer
# Verilog forbids a net and an instance of one name, and a SPEF reader takes
# name:node for a pin of the instance and drops the net's inner nodes. Such
# nets get a suffix in every session, so the netlist, the parasitics and the
# models agree.
foreach net [$block getNets] {
  if { [$block findInst [$net getName]] != "NULL" } {
    set name [$net getName]_net
    if { [$block findNet $name] != "NULL" } {
      utl::error FLW 81 "cannot rename net [$net getName], $name exists"
    }
    $net rename $name
  }
}

# Derates on library cells
# write_sdc lists the SRAM cells' derates in the order in which the cells lie
# in memory, which differs from session to session. They are put in order of
# cell name, an underscore ahead of a digit, so that a rebuilt view equals
# the committed one.
proc order_cell_derates { file } {
  set channel [open $file r]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  set first -1
  set last -1
  set groups {}
  for { set index 0 } { $index < [llength $lines] } { incr index } {
    set line [lindex $lines $index]
    if { [regexp {^set_timing_derate -cell_delay .* \[get_lib_cells \{([^\}]*)\}\]$} $line -> cell] } {
      if { $first < 0 } {
        set first $index
      } elseif { $last != $index - 1 } {
        utl::error FLW 83 "$file has its cell derates in more than one block"
      }
      set last $index
      dict lappend groups [string map {_ " "} $cell] $line
    }
  }
  if { $first < 0 } {
    return
  }
  set ordered {}
  foreach key [lsort [dict keys $groups]] {
    lappend ordered {*}[dict get $groups $key]
  }
  set lines [lreplace $lines $first $last {*}$ordered]
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
}

# Header of a text view
# The views are compared with the committed ones after every rebuild, so the
# header names the run and the final stage's content key, never a date, a
# commit or a path. A line of the tool's own output that carries one stops
# the session.
proc add_header { file title open close { notes {} } } {
  set channel [open $file r]
  set body [read $channel]
  close $channel
  foreach line [split $body \n] {
    if { [regexp -nocase {\mdate\M|\d\d:\d\d:\d\d|(^|[\s\"\{])/(opt|usr|var|work|tmp|home|root)/} $line] } {
      utl::error FLW 82 "$file carries a date or a path: $line"
    }
  }
  set channel [open $file w]
  puts $channel [string trimright "$open tical $title $close"]
  puts $channel [string trimright "$open written by flow/views.tcl (make views) from run $::env(VIEWS_RUN), final stage key $::env(VIEWS_KEY) $close"]
  foreach note $notes {
    puts $channel [string trimright "$open $note $close"]
  }
  puts -nonewline $channel $body
  close $channel
}

switch $view {
  abstract {
    write_abstract_lef -bloat_occupied_layers $views_dir/tical.lef
    add_header $views_dir/tical.lef "abstract, occupied layers bloated" "#" ""

    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if { [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $views_dir/tical.v
  }

  parasitics {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(SPEF)
  }

  constraints {
    read_spef $::env(SPEF)
    set ::clock_tree_built 1

    # The SDC takes its reference pins from the mean clock arrivals, which
    # find no core_clk register while test_mode closes the gates. Their SE
    # pins are held at 0 while it is read and released before it is written,
    # so the shift budgets count from the mean arrival as the functional ones.
    if { $::env(MODE) == "shift" } {
      source [file dirname [info script]]/shift_case.tcl
      set gate_pins [get_pins [region_gate_test_pins]]
      set_case_analysis 0 $gate_pins
    }
    read_sdc $::env(SDC)
    if { $::env(MODE) == "shift" } {
      unset_case_analysis $gate_pins
    }
    set file $views_dir/tical_$::env(MODE).sdc
    write_sdc -no_timestamp $file
    order_cell_derates $file
    add_header $file "$::env(MODE) constraints as read on the final database (ps, fF)" "#" ""
  }

  model {
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC)

    # The gates' SE pins stay free in the shift model, so test_mode carries
    # their setup and hold arcs there.
    if { $::env(MODE) == "shift" } {
      source [file dirname [info script]]/shift_case.tcl
      hold_test_mode_outside_gates
    }

    # A port that the mode holds at a constant has no arc, so the model
    # names every such port in its header.
    set constant {}
    foreach bterm [$block getBTerms] {
      if { [$bterm getSigType] in {POWER GROUND} } {
        continue
      }
      set value [sta::pin_sim_logic_value [sta::get_port_pin [get_ports [$bterm getName]]]]
      if { $value in {0 1} } {
        lappend constant [$bterm getName]=$value
      }
    }
    set constant [expr { [llength $constant] > 0 ? [join [lsort -dictionary $constant]] : "none" }]

    set name tical_$::env(MODE)_$::env(CORNER)
    write_timing_model -library_name $name -cell_name tical $views_dir/$name.lib
    add_header $views_dir/$name.lib "timing model, $::env(MODE) mode, [string toupper $::env(CORNER)] corner (ps, fF)" \
      "/*" "*/" [list "ports held constant in this mode: $constant"]
  }

  default {
    utl::error FLW 80 "unknown view $view"
  }
}
