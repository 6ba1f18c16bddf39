# Timing repair on the routed database, on extracted parasitics

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/timing_summary.tcl
source [file dirname [info script]]/legalize.tcl
load_design $::env(RESULTS_DIR)/5_2_detail_route.odb
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)

# Extracted parasitics
# Extraction drops the router's patches from the database, so the SPEF
# comes from a session of its own. Nets that the repair changes fall back
# to the placement estimate, so the estimate is made first and the SPEF
# read over it.
set spef $::env(RESULTS_DIR)/5_2_detail_route.spef
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_corner_timing "Before the ECO"

# Cells and their nets before the repair
proc signal_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      lappend nets [$net getName]
    }
  }
  return $nets
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient] [signal_nets $inst]]
}

# Repair
# Setup first, then hold without giving setup back, with the delay cells
# freed as in the stages before.
global_route -start_incremental
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
set placed [movable_cells]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
legalize_new_cells $placed
check_placement -verbose

# Nets whose pins changed or moved lose their wires and are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [signal_nets $inst]]
  if { ![dict exists $before $name] || [dict get $before $name] ne $now } {
    foreach net [concat [signal_nets $inst] \
                   [expr { [dict exists $before $name] ? [lindex [dict get $before $name] 3] : {} }]] {
      dict set touched $net 1
    }
  }
  dict unset before $name
}
dict for { name state } $before {
  foreach net [lindex $state 3] {
    dict set touched $net 1
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO: [dict size $before] cells removed, $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -output_drc $reports/eco_route_drc.rpt -verbose 1
set markers 0
if { [file exists $reports/eco_route_drc.rpt] } {
  set report [open $reports/eco_route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "ECO route: $markers violations left"
if { $markers > 0 } {
  write_db $::env(RESULTS_DIR)/5_3_eco_failed.odb
  error "$markers routing violations left, listed in $reports/eco_route_drc.rpt"
}
check_antennas -report_file $reports/eco_antennas.rpt

report_design_area

write_db $::env(RESULTS_DIR)/5_3_eco.odb
