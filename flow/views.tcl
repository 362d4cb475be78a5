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

switch $view {
  abstract {
    write_abstract_lef -bloat_occupied_layers $views_dir/tical.lef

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
    read_sdc $::env(SDC)
    write_sdc -no_timestamp $views_dir/tical_$::env(MODE).sdc
  }

  model {
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    write_timing_model -library_name tical_$::env(CORNER) -cell_name tical $views_dir/tical_$::env(CORNER).lib
  }

  default {
    utl::error FLW 80 "unknown view $view"
  }
}
