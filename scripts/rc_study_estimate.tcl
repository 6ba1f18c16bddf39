# Estimated parasitics of the globally routed block, written as SPEF: the
# placement estimate that the tree and its repair used, and the
# global-route estimate that the repair after global route used

source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
load_design $::env(STUDY_GLOBAL_ROUTE_DB)
set out $::env(STUDY_DIR)

if { ![grt::have_routes] } {
  error "$::env(STUDY_GLOBAL_ROUTE_DB) holds no global route"
}

# The flow's own wire values, or with STUDY_RC=platform those of the
# platform and M5 for clocks, which the flow used up to run 009. The
# global-route estimate takes the global route stage's values.
if { [info exists ::env(STUDY_RC)] && $::env(STUDY_RC) eq "platform" } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Placement estimate
set_propagated_clock [all_clocks]
estimate_parasitics -placement -spef_file $out/placement.spef

# Global-route estimate
# The flow's estimate writes its scratch files under RESULTS_DIR.
if { ![info exists ::env(STUDY_RC)] || $::env(STUDY_RC) ne "platform" } {
  source $::env(PROJECT_ROOT)/flow/scripts/route_rc.tcl
  set ::env(RESULTS_DIR) $out
  estimate_route_parasitics $out/global_route
} else {
  estimate_parasitics -global_routing -spef_file $out/global_route.spef
}

# Routed length of each net and layer in the global route
report_wire_length -net * -global_route -verbose -file $out/global_route_length.txt
