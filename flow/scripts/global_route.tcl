# Global route of the signals on M2 to M7, then repair on its parasitics

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/timing_summary.tcl
source [file dirname [info script]]/legalize.tcl
source [file dirname [info script]]/hold_margin.tcl
source [file dirname [info script]]/port_hold.tcl
load_design $::env(RESULTS_DIR)/4_2_cts_repair.odb
set reports $::env(REPORT_DIR)
source [file dirname [info script]]/route_rc.tcl

# The end columns of the SRAM row carry every west and east port on few
# rows, and overflowed there with the platform's 25% of each layer held
# back. The router itself proposed 12% (GRT-0704). With release 1.3's
# clock gates beside their leaves, 12% left a few gcells of the channel
# between banks 0 and 1 over by one track, and the route after the repair
# did not end in 20 minutes; 9% routed with three extra iterations.
set_global_routing_layer_adjustment \
  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GLOBAL_ROUTE_ADJUSTMENT)

# SRAM pin edges
# Each SRAM's pins stand on M4 along one side edge, and the router reaches
# many of them through M5 and M6 jogs right over that edge. The west
# feature bus crosses bank 0 on M6 and drops to the channel at the same
# edge, and in release 1.4's first build the bank's write data also ran
# up M5 over it. Detailed routing then kept two M6 shorts there, between
# write data jogs and feature bus wires, through every late iteration.
# Over bank 0's pin edge the first build's global route held 23% more M5
# guides and 8% more M6 guides than release 1.3's, which routed clean.
# Global routing counts M5 and M6 over the edge as free, so a strip from
# 1 um inside the pin edge to the halo's outer edge keeps back part of
# those layers for the pins' own jogs.
proc sram_pin_strips {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set strips {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] != "BLOCK" } {
      continue
    }
    set box [$inst getBBox]
    # The pin edge is the side edge nearest the signal pins' mean
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL" } {
        continue
      }
      set pin [$iterm getBBox]
      set sum [expr { $sum + ([$pin xMin] + [$pin xMax]) / 2.0 }]
      incr count
    }
    if { $count == 0 } {
      error "[$inst getName] has no connected signal pin"
    }
    set mean [expr { $sum / $count }]
    set x0 [expr { [$box xMin] / double($dbu) }]
    set x1 [expr { [$box xMax] / double($dbu) }]
    set y0 [expr { [$box yMin] / double($dbu) }]
    set y1 [expr { [$box yMax] / double($dbu) }]
    if { abs($mean - [$box xMin]) < abs($mean - [$box xMax]) } {
      lappend strips [list [expr { $x0 - $::env(MACRO_HALO) }] $y0 [expr { $x0 + 1.0 }] $y1]
    } else {
      lappend strips [list [expr { $x1 - 1.0 }] $y0 [expr { $x1 + $::env(MACRO_HALO) }] $y1]
    }
  }
  if { [llength $strips] == 0 } {
    error "no SRAM found for the pin edge strips"
  }
  return $strips
}
foreach strip [sram_pin_strips] {
  foreach layer $::env(SRAM_PIN_EDGE_LAYERS) {
    set_global_routing_region_adjustment $strip -layer $layer \
      -adjustment $::env(SRAM_PIN_EDGE_ADJUSTMENT)
  }
  puts [format "SRAM pin edge strip (%.3f %.3f) to (%.3f %.3f): %s at %.0f%%" \
    {*}$strip $::env(SRAM_PIN_EDGE_LAYERS) [expr { 100 * $::env(SRAM_PIN_EDGE_ADJUSTMENT) }]]
}

# Congestion is judged at the end of the route: any overflow left stops
# the stage (GRT-0116), so detailed routing never starts on it.
global_route -congestion_iterations 30 -congestion_report_file $reports/global_route_congestion.rpt \
  -verbose

# Constraints of the built tree, on global-route parasitics. Clock nets
# get parasitics only once their clocks are propagated.
set_propagated_clock [all_clocks]
estimate_route_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
credit_port_hold

report_corner_timing "Before repair"

# Repair, with the changed nets routed again. Hold repair may use the
# delay cells, as after the tree. The resizer puts a hold cell at a net's
# driver, which for a port path is the pin, and that cell then drives the
# wire across the block (-91.6 ps at SS on feature_in_data[210] in a trial
# of release 1.4). Port paths are therefore hidden from these repairs by
# 100 ps more credit, and their own delays beside the registers are sized
# at the end of the stage. Setup repair would size those delays up into
# buffers, which give no hold (four feature bus and refill bits lost 17 ps
# so in a trial), so they stay as they are until then.
credit_port_hold 100
set_dont_touch [get_cells -quiet port_hold_*]
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
global_route -start_incremental
# The SRAM channels stand at about 90% fill. A legalization of every cell
# after this repair failed in run 041 (DPL-0036): two of bank 0's write
# flops at the top of its channel found no room within 100 rows. Cells
# placed before the repair stay locked, as in the later rounds.
set placed [movable_cells]
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
legalize_new_cells $placed
set placed [movable_cells]
repair_timing -hold -hold_margin $::env(REGISTER_HOLD_MARGIN) \
  -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
legalize_new_cells $placed
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/global_route_repair_congestion.rpt
estimate_route_parasitics

# Hold buffers can drive long wires too. The resizer sees their new nets
# only once they are routed, so slew is repaired again on the finished
# route until it adds nothing, at most four times. Hold is repaired in the
# same rounds: the incremental route moved clock wires as well, and one
# leaf of bank 2's write clock came 32 ps later after it than during the
# hold repair.
for { set round 1 } { $round <= 4 } { incr round } {
  set before [llength [[ord::get_db_block] getInsts]]
  global_route -start_incremental
  set placed [movable_cells]
  repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
  repair_timing -hold -hold_margin $::env(REGISTER_HOLD_MARGIN) \
    -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
  legalize_new_cells $placed
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $reports/global_route_repair_congestion.rpt
  estimate_route_parasitics
  set added [expr { [llength [[ord::get_db_block] getInsts]] - $before }]
  puts "Slew and hold round $round: $added buffers"
  report_corner_timing "After round $round"
  if { $added == 0 } {
    break
  }
}

# Drivers that the ECO cannot speed up
# The ECO only swaps flavours, and an SLVT driver has no faster one. Run
# 010's extraction read slew 18% above the global route, so such a driver
# moves up one drive strength wherever its net comes within
# STRONG_SLEW_MARGIN of the limit.
proc stronger_cell { master } {
  if { ![regexp {^([A-Za-z0-9]+?)x([0-9]+)(p[0-9]+)?(f?)_ASAP7_75t_SL$} $master -> family drive fraction] } {
    return ""
  }
  set present [expr { $drive + ($fraction eq "" ? 0 : "0.[string range $fraction 1 end]") }]
  set best ""
  set best_drive 1e9
  foreach cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_SL] {
    set name [get_name $cell]
    if { ![regexp "^${family}x(\[0-9\]+)(p\[0-9\]+)?f?_ASAP7_75t_SL\$" $name -> other other_fraction] } {
      continue
    }
    set value [expr { $other + ($other_fraction eq "" ? 0 : "0.[string range $other_fraction 1 end]") }]
    if { $value > $present && $value < $best_drive } {
      set best $name
      set best_drive $value
    }
  }
  return $best
}

# The kit gives every pin a 320 ps limit
set slew_limit [expr { 320.0 * (100 - $::env(STRONG_SLEW_MARGIN)) / 100.0 }]
set_max_transition $slew_limit [current_design]
sta::with_output_to_variable report {
  report_check_types -max_slew -violators
}
set_max_transition 1000 [current_design]
# Load pins still over slew repair's own aim, by net (see the split below).
# The aim lies above the report's limit, so the report holds them.
set split_limit [expr { 320.0 * (100 - $::env(SLEW_MARGIN)) / 100.0 }]
set split_loads [dict create]
foreach { line name slew } [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $report] {
  set pin [get_pins -quiet $name]
  if { $slew <= $split_limit || $pin eq "" || [get_property $pin direction] ne "input" } {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" } {
    continue
  }
  dict lappend split_loads [get_full_name $net] $name
}
set drivers [dict create]
foreach { line name } [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
    set inst [$driver instance]
    if { [string match *_ASAP7_75t_SL [get_property $inst ref_name]] } {
      dict set drivers [get_full_name $inst] $inst
    }
  }
}
global_route -start_incremental
set resized {}
dict for { name inst } $drivers {
  set master [get_property $inst ref_name]
  set stronger [stronger_cell $master]
  if { $stronger eq "" } {
    puts "  $name: $master has no stronger SLVT cell"
    continue
  }
  replace_cell $inst $stronger
  puts "  $name: $master -> $stronger"
  lappend resized $name
}
puts "SLVT drivers within $::env(STRONG_SLEW_MARGIN)% of the slew limit: [dict size $drivers], resized [llength $resized]"

# Nets that slew repair left over its own aim, and whose driver was not
# resized above, get a buffer at the centre of their loads over the aim,
# which then drive only a short wire. In run 032 the largest buffer, an
# SLVT BUFx16f that repair had put on a branch of the core reset's
# clears, drove 32 gates some 85 um away: the slew there read under the
# aim at the slow corner but over it at the fast one, which repair does
# not reach, and extraction read 331.7 ps at FF against the 320 ps limit.
# A flavour swap or a larger drive cannot shorten the wire.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set split {}
dict for { net_name loads } $split_loads {
  set net [get_nets $net_name]
  set db_net [sta::sta_to_db_net $net]
  if { [$db_net getSigType] in {CLOCK POWER GROUND} || [$db_net isSpecial] } {
    continue
  }
  set drivers_of_net [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { [llength $drivers_of_net] != 1 } {
    continue
  }
  if { [get_full_name [[lindex $drivers_of_net 0] instance]] in $resized } {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set pins {}
  foreach load [lsort -unique $loads] {
    set pin [get_pins $load]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] ok x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
    lappend pins $pin
  }
  set x [expr { $sum_x / [llength $pins] / $units }]
  set y [expr { $sum_y / [llength $pins] / $units }]
  set buffer [insert_buffer -buffer_cell $::env(SPLIT_BUFFER) -net $net -load_pins $pins \
    -location [list $x $y] -buffer_name slew_split -net_name slew_split]
  lappend split [get_full_name $buffer]
  lappend resized [get_full_name $buffer]
  puts [format "  %s: %d loads over %.0f ps moved to %s at (%.1f, %.1f)" \
    $net_name [llength $pins] $split_limit [get_full_name $buffer] $x $y]
}
puts "Nets split for slew over $split_limit ps: [llength $split]"
set locked {}
foreach inst [movable_cells] {
  if { [$inst getName] ni $resized } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# A split buffer among the loads in a full SRAM channel has no site within
# 20 um (run 041, net847's in the easternmost channel), so the reach is
# that of the other legalizations.
detailed_placement -max_displacement {60 60}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/global_route_repair_congestion.rpt
estimate_route_parasitics

# Port hold delays sized again on the routed wires and the clock as it now
# stands. A cell's size changed after the global-route estimate leaves the
# estimate unusable for the resizer's repairs (EST-0104), even after a new
# route, so this comes last. Each round times every endpoint first, then
# resizes. No cell moves and no net is routed again: a chain cell made
# narrower keeps its place, and one made wider takes the free sites beside
# it in its row, shifting by at most the added width, or else keeps its
# former size. A delay cell's pins then lie at most 0.162 um (three sites)
# from where the routed size had them, well inside a gcell's reach, so the
# route and its estimate stay valid. Earlier forms of these rounds each
# cost more than they gave: legalizing every chain cell and routing the
# block again took about 7 minutes a round and moved cells up to 39 um
# (run 033); an incremental route of the first round's 307 resized cells
# was still in maze routing after 25 minutes (run 034), and one of only
# the 66 cells that legalization moved after that round stopped on
# congestion (GRT-0232, in a trial on run 036's database); a full route
# moves every other net's wires too. A resize refused for want of room leaves its endpoint the
# hold of the former size, and the next round may try again.
credit_port_hold
unset_dont_touch [get_cells -quiet port_hold_*]
set port_hold_placed [movable_cells]
proc port_hold_route {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # Row segments and instances by their lower edge
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set by_row [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    dict lappend by_row [[$inst getBBox] yMin] $inst
  }
  # Cells made wider go back to their former size first, so that each
  # one's room is judged among cells of their present extents.
  set narrower 0
  set wider {}
  foreach inst $::port_hold_placed {
    set name [$inst getName]
    set before [dict get $::listed_masters $name]
    set master [$inst getMaster]
    if { [$master getName] eq $before } {
      continue
    }
    if { [$master getWidth] <= [[[ord::get_db] findMaster $before] getWidth] } {
      dict set ::listed_masters $name [$master getName]
      incr narrower
      continue
    }
    # A resize keeps the edge at the cell's origin, so this restores the
    # former place in every orientation.
    replace_cell [get_cells $name] $before
    lappend wider [list $inst [$master getName]]
  }
  set grown 0
  set smaller 0
  set refused 0
  foreach entry $wider {
    lassign $entry inst wanted
    set name [$inst getName]
    set before [[$inst getMaster] getName]
    set old_width [[$inst getMaster] getWidth]
    # The free stretch of the row around the cell
    lassign [$inst getLocation] x y
    set y0 [[$inst getBBox] yMin]
    set left ""
    if { [dict exists $rows $y0] } {
      foreach segment [dict get $rows $y0] {
        if { [lindex $segment 0] <= $x && $x + $old_width <= [lindex $segment 1] } {
          lassign $segment left right
        }
      }
    }
    if { $left eq "" } {
      error "$name at ([expr { $x / double($dbu) }], [expr { $y0 / double($dbu) }]) stands on no row"
    }
    foreach other [dict get $by_row $y0] {
      if { $other eq $inst } {
        continue
      }
      set box [$other getBBox]
      if { [$box xMax] <= $x } {
        set left [expr { max($left, [$box xMax]) }]
      } elseif { [$box xMin] >= $x + $old_width } {
        set right [expr { min($right, [$box xMin]) }]
      } else {
        error "$name overlaps [$other getName] before its resize"
      }
    }
    # The size wanted, or else the largest between it and the former one
    # that fits
    set sizes $::env(PORT_HOLD_CELLS)
    set from [lsearch -exact $sizes $before]
    set to [lsearch -exact $sizes $wanted]
    if { $from < 0 || $to < 0 } {
      error "$name: $before or $wanted is not a port hold cell"
    }
    set fitted ""
    foreach cell [lreverse [lrange $sizes [expr { $from + 1 }] $to]] {
      set new_width [[[ord::get_db] findMaster $cell] getWidth]
      if { $right - $left >= $new_width } {
        set fitted $cell
        break
      }
    }
    if { $fitted eq "" } {
      incr refused
      continue
    }
    replace_cell [get_cells $name] $fitted
    $inst setLocation [expr { min($x, $right - $new_width) }] $y
    dict set ::listed_masters $name $fitted
    if { $fitted eq $wanted } {
      incr grown
    } else {
      incr smaller
    }
  }
  puts "Port hold resize: $narrower cells made narrower, $grown wider in the free sites\
    beside them, $smaller to a smaller size than wanted and $refused kept at their former\
    size for want of room"
  estimate_route_parasitics
}
set port_hold_round 0
proc port_hold_parasitics {} {
  if { [incr ::port_hold_round] > 1 } {
    port_hold_route
  }
}
# The edge ports' chains aim EDGE_HOLD_ROUTE_DRIFT above the margin, for
# the hold that their registers' clock branches lose by extraction.
repair_port_hold $::env(REGISTER_HOLD_MARGIN) $::env(SETUP_SLACK_MARGIN) port_hold_parasitics 1 \
  $::env(EDGE_HOLD_PORTS) $::env(EDGE_HOLD_ROUTE_DRIFT)
port_hold_route
check_placement -verbose

report_corner_timing "After repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_wire_length -net * -global_route -summary
report_design_area
report_clock_groups slow
report_clock_groups fast

write_db $::env(RESULTS_DIR)/5_1_global_route.odb
