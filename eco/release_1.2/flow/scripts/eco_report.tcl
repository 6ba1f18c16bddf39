# Parasitics and timing of the edited layout, with the slack of each new path

source [file dirname [info script]]/load.tcl
set_thread_count $::env(ECO_THREADS)
load_design $::env(ECO_LAYOUT_DIR)/results/final.odb
set results $::env(ECO_LAYOUT_DIR)/results
set reports $::env(ECO_LAYOUT_DIR)/reports
file mkdir $reports

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/final.spef.dated

# SPEF date, as in the finish stage of release 1.1
set dated [open $results/final.spef.dated]
set constant [open $results/final.spef w]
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
  error "no *DATE line in $results/final.spef.dated"
}
fcopy $dated $constant
close $dated
close $constant
file delete $results/final.spef.dated

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $results/final.spef
}

# New paths
# Every endpoint that the patch feeds, and every path through its cells.
set endpoints {
  spare_g08_dff_0/D
  {u_csr_core_side.read_data\[3\]$_SDFF_PN0_/D}
  {u_filter_datapath.u_blend.neg_reg\[0\]$_DFF_P_/D}
  {u_filter_datapath.u_blend.one_reg\[0\]$_DFF_P_/D}
}
puts "New paths (ps): endpoint, setup and hold at slow and fast"
foreach endpoint $endpoints {
  set line [format "  %-52s" $endpoint]
  foreach corner {slow fast} {
    foreach delay {max min} {
      set paths [find_timing_paths -to [get_pins $endpoint] -path_delay $delay \
                   -scenes $corner -group_path_count 1]
      if { [llength $paths] == 0 } {
        error "no $delay path to $endpoint at $corner"
      }
      append line [format " %8.1f" [get_property [lindex $paths 0] slack]]
    }
  }
  puts $line
}
set spare_pins [get_pins -of_objects [get_cells {spare_g08_* spare_g11_buf_0 spare_g14_*}] -filter "direction == output"]
report_checks -through $spare_pins -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded > $reports/new_paths_setup.rpt
report_checks -through $spare_pins -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded > $reports/new_paths_hold.rpt

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
