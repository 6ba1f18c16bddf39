# Electrical and setup repair at the slow corner, then detailed placement

source [file dirname [info script]]/load.tcl
load_design $::env(RESULTS_DIR)/3_1_global_place.odb
set block [ord::get_db_block]

proc report_cells { stage } {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if { [[$inst getMaster] getType] == "BLOCK" || [string match TAPCELL* $name] } {
      continue
    }
    incr cells
    if { [string match *_SL $name] } {
      incr slvt
    }
  }
  puts [format "%s: %d cells, %d SLVT (%.1f%%)" $stage $cells $slvt [expr { 100.0 * $slvt / $cells }]]
  return [expr { double($slvt) / $cells }]
}

estimate_parasitics -placement
set slvt_share [report_cells "after global placement"]
report_worst_slack -max
report_tns

# Repair takes no SLVT cell once synthesis has come within two points of
# the SLVT limit, so that later stages keep some headroom
if { $slvt_share > $::env(SLVT_LIMIT) - 0.02 } {
  puts "SLVT withheld from repair"
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
}

# Slew, capacitance and fanout
# scan_en is freed again, since repair_design leaves a net under case
# analysis alone (see global placement)
unset_case_analysis [get_ports scan_en]
repair_design -verbose
set_case_analysis 0 [get_ports scan_en]

# Legalize, and shorten wires before setup repair, since the placement
# improvement moves cells without regard to timing
detailed_placement
improve_placement
optimize_mirroring
estimate_parasitics -placement

# Setup
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
if { [report_cells "after repair"] > $::env(SLVT_LIMIT) } {
  error "SLVT share above the limit of [expr { 100 * $::env(SLVT_LIMIT) }]%"
}

write_db $::env(RESULTS_DIR)/3_2_place.odb
