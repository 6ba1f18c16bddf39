# Setup and hold repair on the built tree, at both corners

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/timing_summary.tcl
source [file dirname [info script]]/legalize.tcl
source [file dirname [info script]]/port_hold.tcl
source [file dirname [info script]]/hold_margin.tcl
source [file dirname [info script]]/flavour_recovery.tcl
load_design $::env(RESULTS_DIR)/4_1_cts.odb

# Constraints of the built tree
# The port budgets count from the registers' mean arrival, which exists
# only now. Reading the constraints again makes them refer to it. Clock
# nets get no wire parasitics while their clocks are ideal, so the clocks
# are propagated before the estimate and the constraints read after it.
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
credit_port_hold
report_corner_timing "Before repair"

# Slew and capacitance
# Slews on extracted parasitics came out up to 18% above the global-route
# estimate (run 010), so the repairs before routing keep a margin.
set placed [movable_cells]
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
legalize_new_cells $placed
estimate_parasitics -placement

# The platform bars every fractional-drive (xp) cell, the kit's delay
# cells among them. With small buffers alone the port inputs took some
# 2,900 hold buffers, more than the rows beside the west pins can hold,
# so hold repair may use the delay cells.
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]

# Port hold delays beside the registers
set placed [movable_cells]
repair_port_hold [expr { $::env(REGISTER_HOLD_MARGIN) + $::env(PORT_HOLD_DRIFT) }] \
  $::env(SETUP_SLACK_MARGIN) {estimate_parasitics -placement} 0 \
  $::env(EDGE_HOLD_PORTS) [expr { $::env(EDGE_HOLD_DRIFT) - $::env(PORT_HOLD_DRIFT) }]
legalize_new_cells $placed
estimate_parasitics -placement
report_corner_timing "After the port hold delays"

# Setup repair would size the delay cells up into buffers, which give no
# hold, so they stay as they are until the stage is written.
set_dont_touch [get_cells -quiet port_hold_*]

# Flavours
# Before the setup and hold passes, so that they see the recovered cells
recover_flavours $::env(RECOVERY_SLACK_MARGIN) $::env(RECOVERY_FLAVOUR)
estimate_parasitics -placement
report_corner_timing "After flavour recovery"

# Setup first, then hold without giving setup back.
for { set pass 1 } { $pass <= 2 } { incr pass } {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
  detailed_placement
  estimate_parasitics -placement
  set placed [movable_cells]
  repair_timing -hold -hold_margin $::env(REGISTER_HOLD_MARGIN) \
    -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
  legalize_new_cells $placed
  estimate_parasitics -placement
  report_corner_timing "After repair pass $pass"
}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_corner_timing "After repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
report_design_area
report_clock_groups slow
report_clock_groups fast

unset_dont_touch [get_cells -quiet port_hold_*]
write_db $::env(RESULTS_DIR)/4_2_cts_repair.odb
