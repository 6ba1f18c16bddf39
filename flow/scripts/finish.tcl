# Fill, the final database and DEF, and timing on extracted parasitics

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/timing_summary.tcl
load_design $::env(RESULTS_DIR)/5_3_eco.odb
set results $::env(RESULTS_DIR)
set reports $::env(REPORT_DIR)

# Fill
# Plain fillers only: decap cells placed after routing can break spacing
# to the router's M1 patches.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Final views
# Extraction drops the router's patches from the database, so the database
# and the DEF for the GDS are written first.
write_db $results/final.odb
write_def $results/final.def

# Timing on extracted parasitics
# The kit has one set of extraction rules, read for both corners. The SPEF
# is read again after the constraints, whose loads it would otherwise
# leave unannotated.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/final.spef

# SPEF date
# write_spef puts the time of writing in the header, and the format requires
# the line. Its value is replaced by a constant, so that a rebuild gives the
# same checksum.
set dated [open $results/final.spef]
set constant [open $results/final.spef.constant w]
fconfigure $dated -translation binary
fconfigure $constant -translation binary
while { [gets $dated line] >= 0 } {
  if { [string match {\*DATE *} $line] } {
    puts $constant {*DATE "not recorded"}
    break
  }
  puts $constant $line
}
if { [eof $dated] } {
  error "no *DATE line in $results/final.spef"
}
fcopy $dated $constant
close $dated
close $constant
file rename -force $results/final.spef.constant $results/final.spef

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $results/final.spef
}

report_corner_timing "Extracted parasitics"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_clock_groups slow
report_clock_groups fast
