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

# Reset to the ready outputs
# core_rst_n gates flow_ready and refill_ready in the same cycle, with 170 ps
# between the pins for refill_ready. Its other loads, the synchronous clears
# of the control registers, move behind one buffer, and the port's net is
# held, so that no repair strings the clear tree's buffers in front of the
# two gates.
set block [ord::get_db_block]
set reset_net [[$block findBTerm core_rst_n] getNet]

# The load pin on the reset net behind a chain of one-input cells (buffers
# and inverters) that ends at this input pin, or nothing
proc reset_load_behind { iterm reset_net } {
  for { set depth 0 } { $depth < 4 } { incr depth } {
    set net [$iterm getNet]
    if { $net == $reset_net } {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set driver {}
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      }
    }
    if { $driver == {} } {
      return {}
    }
    set inputs {}
    foreach other [$driver getITerms] {
      if { [$other isInputSignal] } {
        lappend inputs $other
      }
    }
    if { [llength $inputs] != 1 } {
      return {}
    }
    set iterm [lindex $inputs 0]
  }
  return {}
}

set ready_pins {}
foreach port {flow_ready refill_ready} {
  set net [[$block findBTerm $port] getNet]
  set found {}
  for { set depth 0 } { $depth < 4 && $found == {} } { incr depth } {
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == {} } {
      break
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        lappend inputs $iterm
      }
    }
    if { [llength $inputs] == 1 } {
      set net [[lindex $inputs 0] getNet]
      continue
    }
    foreach iterm $inputs {
      set pin [reset_load_behind $iterm $reset_net]
      if { $pin != {} } {
        set found $pin
      }
    }
    break
  }
  if { $found == {} } {
    error "$port is not gated by core_rst_n"
  }
  lappend ready_pins $found
}
set flow_pin [lindex $ready_pins 0]
set clear_pins {}
foreach pin [get_pins -of_objects [get_nets core_rst_n]] {
  if { [get_full_name $pin] ni $ready_pins && [get_property $pin direction] == "input" } {
    lappend clear_pins $pin
  }
}
puts "core_rst_n: ready gates $ready_pins, [llength $clear_pins] clear loads behind reset_clear_root"
set clear_buffer [insert_buffer -buffer_cell $::env(RESET_BUFFER) -net core_rst_n -load_pins $clear_pins \
  -buffer_name reset_clear_root -net_name reset_clear]

# insert_buffer takes no name for a single load, so this one is made by hand
set flow_gate [$block findInst [file dirname $flow_pin]]
set flow_iterm [$flow_gate findITerm [file tail $flow_pin]]
set flow_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(RESET_BUFFER)] reset_flow_root]
set flow_net [odb::dbNet_create $block reset_flow]
$flow_iterm disconnect
$flow_iterm connect $flow_net
[$flow_buffer findITerm A] connect $reset_net
[$flow_buffer findITerm Y] connect $flow_net

# Both buffers stand in the row under the pin, so that the port's net stays
# short, and keep their place through global placement.
set pin_box [[lindex [[$block findBTerm core_rst_n] getBPins] 0] getBBox]
set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
set under {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMin] <= $pin_x && $pin_x <= [$box xMax] && ($under == {} || [$box yMin] > [[$under getBBox] yMin]) } {
    set under $row
  }
}
if { $under == {} } {
  error "no row under the core_rst_n pin"
}
set site_width [[$under getSite] getWidth]
set row_box [$under getBBox]
set x [expr { [$row_box xMin] + (($pin_x - 2 * [$block getDbUnitsPerMicron] - [$row_box xMin]) / $site_width) * $site_width }]
# insert_buffer appends a number to the name that it is given
foreach name [list [get_full_name $clear_buffer] reset_flow_root] {
  set inst [$block findInst $name]
  $inst setOrient [$under getOrient]
  $inst setLocation $x [$row_box yMin]
  $inst setPlacementStatus FIRM
  set x [expr { $x + ([[$inst getMaster] getWidth] / $site_width + 1) * $site_width }]
}
set_dont_touch [get_nets core_rst_n]

# No region, blockage or local density is set: the units settle where the
# floorplan wants them, and the global route of the placed design shows no
# overflow.
global_placement -timing_driven -routability_driven \
  -density $::env(PLACE_DENSITY)

# Spares go in before stitching, so that their flops join the chains
source [file dirname [info script]]/spares.tcl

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
