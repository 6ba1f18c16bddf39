# Reports on the placed database: timing, area, Vt mix and congestion

source [file dirname [info script]]/load.tcl
load_design $::env(RESULTS_DIR)/3_2_place.odb
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
estimate_parasitics -placement

# Timing at the slow corner, ideal clocks
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 10 \
  -endpoint_path_count 1 -fields {slew cap input_pins fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_worst_slack -max
report_tns
report_worst_slack -min

# Worst endpoints, with the unit that launches and the one that captures
set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 200 -endpoint_path_count 1]
set summary [open $reports/place_endpoints.rpt w]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $summary [format "%8.1f  %-60s %s" [get_property $path slack] $start $end]
}
close $summary

# Area, cells and Vt mix
report_design_area
set cells 0
set slvt 0
set flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [[$inst getMaster] getType] == "BLOCK" || [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    continue
  }
  incr cells
  if { [string match *_SL $name] } {
    incr slvt
  }
  if { [string match SDFH* $name] } {
    incr flops
  }
}
puts [format "Cells: %d placed, %d scan flops, %d SLVT (%.1f%%)" $cells $flops $slvt \
  [expr { 100.0 * $slvt / $cells }]]

# Congestion from a global route of the placed cells
global_route -verbose -allow_congestion -congestion_report_file $reports/place_congestion.rpt
report_wire_length -net * -global_route -summary

# Static drop estimate at the slow corner
# The workload's activity is not known here. An activity of 0.2 on every
# logic output stands in for it, because the activity that OpenSTA
# propagates through the carry-save trees' XOR chains grows with their depth
# and puts 70 W/mm2 hot spots there. Clock gates keep their clock activity,
# and the SRAMs draw 2 mW each.
set logic [get_cells -filter "ref_name !~ ICG* && ref_name != fakeram_256x64" *]
set_power_activity -pins [get_pins -of_objects $logic -filter "direction == output"] -activity 0.2
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.002 -corner slow
  }
}
report_power -corner slow
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage 0.7
  analyze_power_grid -net $net -corner slow -source_type FULL
}
