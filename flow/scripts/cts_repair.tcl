# Setup and hold repair on the built tree, at both corners

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/timing_summary.tcl
source [file dirname [info script]]/legalize.tcl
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
report_corner_timing "Before repair"

# Slew and capacitance
set placed [movable_cells]
repair_design -verbose
legalize_new_cells $placed
estimate_parasitics -placement

# Port buffers as delay cells
# About 850 input ports drive a single flop through their port buffer and
# miss hold, because their minimum input delay is 0 from the registers'
# mean arrival. A port buffer with setup to spare becomes the delay cell
# of the same width (BUFx2 and HB2xp67 are both 0.27 um wide), which fixes
# most of them with no new cell or net in the full rows beside the pins.
set time_unit [sta::unit_scale time]
set swapped 0
foreach port [all_inputs] {
  if { [get_full_name $port] in {core_clk cfg_clk scan_en} } {
    continue
  }
  set loads [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]] \
    -filter "direction == input"]
  if { [llength $loads] != 1 } {
    continue
  }
  set buffer [[lindex $loads 0] instance]
  if { ![regexp {^BUFx([234])_ASAP7_75t_[A-Z]+$} [[$buffer cell] name] -> size] } {
    continue
  }
  set output [get_pins -of_objects $buffer -filter "direction == output"]
  if { [get_property $output slack_min] < 0
       && [get_property $output slack_max] > $::env(PORT_DELAY_SETUP_SLACK) } {
    replace_cell $buffer HB${size}xp67_ASAP7_75t_R
    incr swapped
  }
}
puts "Port buffers swapped for delay cells: $swapped"
estimate_parasitics -placement
report_corner_timing "After the port buffer swap"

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
