# Global placement, timing-driven at the slow corner, and scan stitching

source [file dirname [info script]]/load.tcl
load_design $::env(RESULTS_DIR)/2_3_scan.odb

# The functional constraints hold scan_en at 0. Neither buffer_ports nor the
# placer's repair touches a net under case analysis, and the 17 ns slew of
# the unbuffered scan_en net then spreads through every gate that it holds.
# scan_en is freed until its net is buffered.
unset_case_analysis [get_ports scan_en]

# Synthesis buffers go; repair puts back what the placed wires need
remove_buffers

# No region, blockage or local density is set: the units settle where the
# floorplan wants them, and the global route of the placed design shows no
# overflow.
global_placement -timing_driven -routability_driven \
  -density $::env(PLACE_DENSITY)

# Ports are buffered after stitching, so that the scan ports get theirs too
source [file dirname [info script]]/scan_stitch.tcl
buffer_ports
set_case_analysis 0 [get_ports scan_en]

estimate_parasitics -placement
report_worst_slack -max
report_tns

# Every endpoint must be constrained
sta::with_output_to_variable messages {
  check_setup -verbose
}
puts -nonewline $messages
if { [regexp {unconstrained endpoint} $messages] } {
  error "unconstrained endpoints after global placement"
}

write_db $::env(RESULTS_DIR)/3_1_global_place.odb
