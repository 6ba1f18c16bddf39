# Scan flop replacement: every DFFHQN becomes the SDFH of the same drive and Vt

source [file dirname [info script]]/load.tcl
load_design $::env(RESULTS_DIR)/2_2_power_grid.odb

# OpenROAD's scan_replace crashes on this platform, so the swap is done on
# the database. The scan flop keeps the flop's name and place, and its test
# enable goes to scan_en. SI stays open until the chains are stitched by
# location after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt] } {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if { $scan_master == "NULL" } {
    error "no scan flop for $master_name"
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set connections {}
  foreach pin {D CLK QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  foreach { pin net } $connections {
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr replaced
}
global_connect

# Every register is a scan flop now; clock gates and SRAMs are the only
# other clocked cells
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" || [string match ICG* [$master getName]] } {
    continue
  }
  if { [$master isSequential] && ![string match SDFH* [$master getName]] } {
    lappend others "[$inst getName] ([$master getName])"
  }
}
if { [llength $others] > 0 } {
  error "flops without a scan twin: [join [lrange $others 0 9] {, }]"
}
puts "Replaced $replaced flops with SDFH scan flops"

write_db $::env(RESULTS_DIR)/2_3_scan.odb
