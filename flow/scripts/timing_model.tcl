# Liberty timing model of the routed block at one corner

# One corner a session: with both loaded, the fast model took the slow
# corner's clock-to-output, which hides hold misses at the cluster level.
set corner $::env(VIEW_CORNER)
set variable [dict get {slow SLOW_LIBERTY fast FAST_LIBERTY} $corner]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111
define_corners $corner
foreach file $::env($variable) {
  read_liberty -corner $corner $file
}
read_db $::env(VIEW_DB)

# Constraints of the built tree on extracted parasitics
# The port budgets are taken from the register nearest the mean clock
# arrival, so the SPEF is read before the constraints.
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
report_parasitic_annotation

# Neighbours' drive
# write_timing_model counts the driving cell of a clock port into every
# arc, so the cells are taken off all inputs. set_drive does not replace a
# driving cell in OpenSTA, so the cell is cleared at the command's level.
foreach port [all_inputs] {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
}

report_checks -path_delay min_max -to [get_ports sample_valid] -format full_clock_expanded \
  -fields {slew cap} -digits 1

set tag [dict get {slow ss fast ff} $corner]
write_timing_model -library_name $::env(DESIGN_NAME)_$tag -cell_name $::env(DESIGN_NAME) \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$tag.lib
