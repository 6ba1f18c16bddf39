# Detailed route on M2 to M7

source [file dirname [info script]]/load.tcl
load_design $::env(RESULTS_DIR)/5_1_global_route.odb
set reports $::env(REPORT_DIR)

if { ![grt::have_routes] } {
  error "the database holds no global route"
}

source [file dirname [info script]]/sram_route_guard.tcl

# The layers are those of set_routing_layers in the loading code
detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -output_drc $reports/detail_route_drc.rpt -verbose 1

# The guards steer the router only and stay out of the later stages
foreach guard $sram_route_guards {
  odb::dbObstruction_destroy $guard
}

# The router's own markers must be gone
set markers 0
if { [file exists $reports/detail_route_drc.rpt] } {
  set report [open $reports/detail_route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "Detailed route: $markers violations left"
if { $markers > 0 } {
  write_db $::env(RESULTS_DIR)/5_2_detail_route_failed.odb
  # The make rule then reroutes the markers' nets among held wires
  # (route_repair.tcl), and fails if any marker is left after that.
  if { $::env(ROUTE_REPAIR) } {
    puts "Detailed route: $markers markers left for the route repair"
    exit 0
  }
  error "$markers routing violations left, listed in $reports/detail_route_drc.rpt"
}
check_antennas -report_file $reports/detail_route_antennas.rpt

write_db $::env(RESULTS_DIR)/5_2_detail_route.odb
