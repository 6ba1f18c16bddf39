# Global route of the signals on M2 to M7, then repair on its parasitics

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/timing_summary.tcl
source [file dirname [info script]]/legalize.tcl
load_design $::env(RESULTS_DIR)/4_2_cts_repair.odb
set reports $::env(REPORT_DIR)

# The end columns of the SRAM row carry every west and east port on few
# rows, and overflowed there with the platform's 25% of each layer held
# back. The router itself proposed 12% (GRT-0704).
set_global_routing_layer_adjustment \
  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GLOBAL_ROUTE_ADJUSTMENT)

# Congestion is judged at the end of the route: any overflow left stops
# the stage (GRT-0116), so detailed routing never starts on it.
global_route -congestion_iterations 30 -congestion_report_file $reports/global_route_congestion.rpt \
  -verbose

# Constraints of the built tree, on global-route parasitics. Clock nets
# get parasitics only once their clocks are propagated.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

report_corner_timing "Before repair"

# Repair, with the changed nets routed again. Hold repair may use the
# delay cells, as after the tree.
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
detailed_placement
set placed [movable_cells]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
legalize_new_cells $placed
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/global_route_repair_congestion.rpt

estimate_parasitics -global_routing
report_corner_timing "After repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_wire_length -net * -global_route -summary
report_design_area
report_clock_groups slow
report_clock_groups fast

write_db $::env(RESULTS_DIR)/5_1_global_route.odb
