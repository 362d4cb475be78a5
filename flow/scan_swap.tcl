# Scan flop swap

# Every DFFHQN flop becomes the SDFH flop of the same drive and Vt. OpenROAD's
# scan_replace fails on this kit, so the swap is done on the database. The
# reset synchronizers use DFFASRHQN, which has no scan twin, and stay as they
# are. Each SI is tied low until the chains are stitched after placement.
read_db $::env(BUILD_DIR)/2_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findBTerm scan_en]
if { $scan_enable == "NULL" || [$scan_enable getNet] == "NULL" } {
  utl::error FLW 10 "Port scan_en is missing or unconnected"
}
set enable_net [$scan_enable getNet]

set tie_net [odb::dbNet_create $block scan_si_tie]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] scan_si_tie]
[$tie findITerm L] connect $tie_net

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt] } {
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  if { $scan_master == "NULL" } {
    utl::error FLW 11 "No scan flop for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}_unscanned"
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst

  foreach pin {CLK D QN} {
    if { [dict get $nets $pin] != "NULL" } {
      [$scan_flop findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  [$scan_flop findITerm SI] connect $tie_net
  incr swapped
}

# Anything sequential left over must be a reset synchronizer stage
set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^(DFF|DHL|DLL)} $master_name] && ![string match DFFASRHQN* $master_name] } {
    lappend left "[$inst getName] ($master_name)"
  }
}
if { [llength $left] > 0 } {
  utl::error FLW 12 "Flops without a scan twin: [join $left {, }]"
}

global_connect
puts "Swapped $swapped flops to SDFH"

write_db $::env(BUILD_DIR)/3_scan.odb
