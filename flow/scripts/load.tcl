# Libraries, design and constraints, shared by every stage

set_thread_count 8
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
# The FF and SS views of XOR, XNOR and half-adder cells differ in arc types,
# which gives hundreds of identical warnings
suppress_message STA 1111

# Slow corner for setup, fast corner kept loaded for the hold repair after
# the clock tree. The SRAM has one view, read at both corners.
define_corners slow fast
foreach file $::env(SLOW_LIBERTY) {
  read_liberty -corner slow $file
}
foreach file $::env(FAST_LIBERTY) {
  read_liberty -corner fast $file
}

proc load_design { design_file } {
  if { [file extension $design_file] == ".odb" } {
    read_db $design_file
  } else {
    foreach file $::env(LEF_FILES) {
      read_lef $file
    }
    read_verilog $design_file
    link_design $::env(DESIGN_NAME)
  }

  # A constraint that matches nothing is an error here, not a warning.
  sta::with_output_to_variable messages {
    read_sdc $::env(SDC_FILE)
  }
  puts -nonewline $messages
  set unmatched [regexp -all -line {^.*not found.*$} $messages]
  if { $unmatched > 0 } {
    error "$unmatched constraints in $::env(SDC_FILE) match nothing"
  }

  source $::env(PLATFORM_DIR)/setRC.tcl
  # The platform leaves M8 and M9 without resistance, which stops the drop
  # analysis. Values are those of the extraction rules.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  set_dont_use $::env(DONT_USE_CELLS)
  if { [llength [[ord::get_db_block] getTrackGrids]] > 0 } {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_global_routing_layer_adjustment \
      $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
  }
}
