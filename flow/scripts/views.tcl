# Abstract, netlists and spare table of the routed block

source [file dirname [info script]]/load.tcl
load_design $::env(VIEW_DB)
set block [ord::get_db_block]
set views $::env(VIEW_DIR)
set design $::env(DESIGN_NAME)

# Abstract
# Every occupied layer is blocked over the bounding box of the block's
# shapes. The south edge has no pins and the rows start 1.08 um in, so an
# M1 obstruction over the die, made in this session only, makes the
# blockage reach every edge of the block.
set die [$block getDieArea]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M1] \
  [$die xMin] [$die yMin] [$die xMax] [$die yMax]
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# Netlists
# The plain netlist leaves out taps, fillers and decaps. The one with
# supply pins keeps every cell, as LVS needs it.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set type [$master getType]
    if { $type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type] } {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $views/$design.v
write_verilog -include_pwr_gnd $views/${design}_pg.v

# Spare table
# One line per spare cell for the manifest, in name order. The place is the
# instance's origin as the DEF gives it, and the group is the number in its
# name (spare_g07_nand2_0 is in group 7).
set spares {}
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    lappend spares [list [$inst getName] $inst]
  }
}
set microns [$block getDbUnitsPerMicron]
set table [open $::env(VIEW_SPARES) w]
puts $table "instance cell x_um y_um orientation group"
foreach spare [lsort -dictionary -index 0 $spares] {
  lassign $spare name inst
  if { ![regexp {^spare_g([0-9]+)_} $name -> group] } {
    error "spare cell $name has no group number in its name"
  }
  lassign [$inst getLocation] x y
  puts $table [list $name [[$inst getMaster] getName] [expr { double($x) / $microns }] \
    [expr { double($y) / $microns }] [$inst getOrient] [scan $group %d]]
}
close $table
puts "[llength $spares] spare cells in $::env(VIEW_SPARES)"
