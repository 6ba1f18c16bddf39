# Setup and hold repair on the built tree, at both corners

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/timing_summary.tcl
load_design $::env(RESULTS_DIR)/4_1_cts.odb

# Legalization of new cells
# The rows beside the west feature pins are full, and their hold buffers
# did not fit within the legalizer's default reach of 27 um. A longer
# reach for every cell moved flops away from their clock leaves (port
# registers up to 74 ps late), so the cells placed before a repair are
# locked while the new ones find room.
proc legalize_new_cells { old_cells } {
  foreach inst $old_cells {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement -max_displacement {60 60}
  foreach inst $old_cells {
    $inst setPlacementStatus PLACED
  }
}
proc movable_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      lappend cells $inst
    }
  }
  return $cells
}

# Scan enable tree
# buffer_ports leaves out inputs under case analysis, and repair_design
# leaves out constant nets, so scan_en still drives every scan flop and
# clock gate from its port (slew near 20 ns). It gets its port buffer and
# a repaired tree here, with the case analysis lifted for the repair.
estimate_parasitics -placement
set placed [movable_cells]
set scan_enable [get_nets [[[[ord::get_db_block] findBTerm scan_en] getNet] getName]]
if { [llength [get_pins -of_objects $scan_enable -filter "direction == input"]] > 1 } {
  insert_buffer -buffer_cell $::env(PORT_BUFFER) -net $scan_enable -buffer_name scan_en_input
}
unset_case_analysis [get_ports scan_en]
repair_design -verbose
legalize_new_cells $placed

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
report_corner_timing "Before repair"

# The platform bars every fractional-drive (xp) cell, the kit's delay
# cells among them. With small buffers alone the port inputs took some
# 2,900 hold buffers, more than the rows beside the west pins can hold,
# so hold repair may use the delay cells.
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]

# Setup first, then hold without giving setup back.
for { set pass 1 } { $pass <= 2 } { incr pass } {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
  detailed_placement
  estimate_parasitics -placement
  set placed [movable_cells]
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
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

write_db $::env(RESULTS_DIR)/4_2_cts_repair.odb
