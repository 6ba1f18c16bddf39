# Outline, SRAM row, pins and tap cells

source [file dirname [info script]]/load.tcl
load_design $::env(NETLIST)

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Standard-cell area as it will be after scan replacement
set cell_area 0.0
set flop_count 0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" } {
    lappend srams $inst
    continue
  }
  if { [regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive vt] } {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    incr flop_count
  }
  set cell_area [expr { $cell_area + [microns [$master getWidth]] * [microns [$master getHeight]] }]
}

# SRAM row: four face-to-face pairs around their channels, neighbouring
# pairs back to back. Offsets from the row's west end are snapped to 0.432 um,
# a multiple of the site width and of the M5 pitch.
if { [llength $srams] != 8 } {
  error "expected 8 SRAMs, found [llength $srams]"
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set halo $::env(MACRO_HALO)
set macro_grid 0.432
proc snap { value grid } {
  return [expr { round($value / $grid) * $grid }]
}
set east_offset [snap [expr { $sram_width + $::env(SRAM_CHANNEL) }] $macro_grid]
set pair_pitch [snap [expr { $east_offset + $sram_width + $::env(SRAM_PAIR_GAP) }] $macro_grid]
set sram_offsets {}
for { set pair 0 } { $pair < 4 } { incr pair } {
  lappend sram_offsets [expr { $pair * $pair_pitch }] [expr { $pair * $pair_pitch + $east_offset }]
}
set row_width [expr { [lindex $sram_offsets end] + $sram_width }]

# Area under the SRAMs and their halos: the union of the halo boxes, which
# overlap where pairs stand back to back
set blocked_width 0.0
set covered_to -1e9
foreach offset $sram_offsets {
  set from [expr { max($offset - $halo, $covered_to) }]
  set covered_to [expr { $offset + $sram_width + $halo }]
  set blocked_width [expr { $blocked_width + $covered_to - $from }]
}
set blocked_area [expr { $blocked_width * ($sram_height + $halo) }]

# Outline
# The die is exactly 2:1. Rows start 1.08 um in from the die edge. The core
# top is a multiple of 2.16 um, the least common multiple of the row height
# and the M4 pitch, so that the SRAMs sit flush with it and their pins stay
# on M4 tracks. The die grows in row steps until the free area holds the
# cells at the target utilization and the SRAM row fits with its end
# columns; the larger of the two wins.
set utilization $::env(CORE_UTILIZATION)
set margin 1.08
set row_height 0.27
set site_width 0.054
set top_step 2.16
set needed_free [expr { $cell_area / $utilization }]
proc core_for { die_height } {
  global margin top_step site_width blocked_area row_width
  set die_width [expr { 2 * $die_height }]
  set y1 [expr { floor(($die_height - $margin) / $top_step + 1e-6) * $top_step }]
  set x1 [expr { $margin + floor(($die_width - 2 * $margin) / $site_width + 1e-6) * $site_width }]
  set area [expr { ($x1 - $margin) * ($y1 - $margin) }]
  return [list $die_width $x1 $y1 $area [expr { $area - $blocked_area }] \
    [expr { ($x1 - $margin - $row_width) / 2 }]]
}
set start_height [expr { ceil(($sram_height + $halo + 2 * $margin) / $row_height) * $row_height }]
set utilization_height $start_height
while { [lindex [core_for $utilization_height] 4] < $needed_free } {
  set utilization_height [expr { $utilization_height + $row_height }]
}
set sram_row_height $start_height
while { [lindex [core_for $sram_row_height] 5] < $::env(SRAM_ROW_END) } {
  set sram_row_height [expr { $sram_row_height + $row_height }]
}
set die_height [expr { max($utilization_height, $sram_row_height) }]
set binding [expr { $utilization_height >= $sram_row_height ? "utilization" : "SRAM row" }]
lassign [core_for $die_height] die_width core_x1 core_y1 core_area free_area row_end
set core_x0 $margin
set core_y0 $margin

puts "Outline"
puts [format "  standard cells after scan replacement  %9.1f um2 (%d flops as SDFH)" $cell_area $flop_count]
puts [format "  free area needed at %.0f%%             %9.1f um2" [expr { 100 * $utilization }] $needed_free]
puts [format "  SRAMs with %.1f um halos, %.2f x %.2f   %9.1f um2" $halo \
  $blocked_width [expr { $sram_height + $halo }] $blocked_area]
puts [format "  die    %.3f x %.3f um" $die_width $die_height]
puts [format "  core   (%.3f %.3f) to (%.3f %.3f), %.3f x %.3f = %.1f um2" \
  $core_x0 $core_y0 $core_x1 $core_y1 [expr { $core_x1 - $core_x0 }] [expr { $core_y1 - $core_y0 }] $core_area]
puts [format "  free   %.1f - %.1f = %.1f um2, utilization %.1f%%" \
  $core_area $blocked_area $free_area [expr { 100 * $cell_area / $free_area }]]
puts [format "  SRAM row %.2f um wide, %.2f um left at each end" $row_width $row_end]
puts [format "  die height %.2f um for the utilization, %.2f um for the SRAM row: %s sets the outline" \
  $utilization_height $sram_row_height $binding]

# The check of the floorplan reads the starting cell area from the database
odb::dbDoubleProperty_create $block start_cell_area $cell_area

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Ties: one cell for each load
foreach tie_cell [get_lib_cells {TIEHI* TIELO*}] {
  set pin [lindex [get_lib_pins -of_objects $tie_cell] 0]
  set lib [get_name [get_property $tie_cell library]]
  if { [llength [get_cells -quiet -filter "ref_name == [get_name $tie_cell]" *]] > 0 } {
    repair_tie_fanout -separation 0 $lib/[get_name $tie_cell]/[get_name $pin]
  }
}

# SRAM placement
# Bank b is found by its master and the index in its hierarchy name. Pair k
# holds banks 2k (mirrored, pins facing east) and 2k+1 (R0, pins facing
# west) around their channel.
set banks [dict create]
foreach inst $srams {
  if { ![regexp {bank[^0-9/.]*\[?([0-7])\]?[^0-9]} [$inst getName] -> index] } {
    error "cannot find a bank index in [$inst getName]"
  }
  if { [dict exists $banks $index] } {
    error "bank $index found twice"
  }
  dict set banks $index $inst
}
set sram_y [expr { $core_y1 - $sram_height }]
set row_x [snap [expr { $core_x0 + $row_end }] $macro_grid]
set sram_x {}
for { set bank 0 } { $bank < 8 } { incr bank } {
  set x [expr { $row_x + [lindex $sram_offsets $bank] }]
  set orient [expr { $bank % 2 == 0 ? "MY" : "R0" }]
  set inst [dict get $banks $bank]
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orient
  $inst setPlacementStatus FIRM
  lappend sram_x $x
}
puts [format "  SRAM pairs at a pitch of %.3f um, channels of %.3f um" $pair_pitch \
  [expr { $east_offset - $sram_width }]]
foreach inst $srams {
  set box [$inst getBBox]
  if { abs([$box yMax] - round($core_y1 * $dbu)) > 1 || [$box xMax] > round($core_x1 * $dbu) } {
    error "[$inst getName] is not flush with the core's north edge"
  }
}

# Pins
# Each pin gets a wanted position along its edge. Pins on one edge and layer
# are then sorted, moved onto tracks and pushed apart to two tracks.
set pin_plan {}
proc want_pins { names side layers from to } {
  global pin_plan
  set count [llength $names]
  set step [expr { ($to - $from) / double(max($count, 1)) }]
  for { set i 0 } { $i < $count } { incr i } {
    set layer [lindex $layers [expr { $i % [llength $layers] }]]
    lappend pin_plan [list [lindex $names $i] $side $layer [expr { $from + ($i + 0.5) * $step }]]
  }
}
proc bus { name width } {
  set bits {}
  for { set i 0 } { $i < $width } { incr i } {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

set band_top [expr { $core_y1 - 0.5 }]
set band_bottom [expr { $sram_y + 0.5 }]
set south_top [expr { $sram_y - $halo - 1.0 }]
set south_bottom [expr { $core_y0 + 1.0 }]
set centre_x [expr { $die_width / 2 }]

# north: refill words above their banks on M5, control on M7
for { set bank 0 } { $bank < 8 } { incr bank } {
  set x [lindex $sram_x $bank]
  set bits [lrange [bus refill_data 512] [expr { 64 * $bank }] [expr { 64 * $bank + 63 }]]
  want_pins $bits N M5 [expr { $x + 0.3 }] [expr { $x + $sram_width - 0.3 }]
}
set cfg_pins [concat cfg_clk cfg_rst_n csr_req csr_write [bus csr_addr 4] [bus csr_wdata 32] \
  csr_ack [bus csr_rdata 32] {scan_in[15]} {scan_out[15]}]
want_pins $cfg_pins N M7 [expr { $core_x0 + 0.5 }] [expr { [lindex $sram_x 1] }]

# core_rst_n gates refill_ready and flow_ready, with 170 and 220 ps between
# the pins. The reset and the refill handshake sit over the channel of pair
# 1, west of the middle, so that the gates and the reset's first buffers can
# stand right under the pins; the middle of the row is two SRAMs back to back.
set channel_x [expr { [lindex $sram_x 2] + $sram_width + \
  ([lindex $sram_x 3] - [lindex $sram_x 2] - $sram_width) / 2 }]
set centre_pins [concat refill_valid [bus refill_addr 8] refill_ready core_clk core_rst_n scan_en]
want_pins $centre_pins N M7 [expr { $channel_x - 3.5 }] [expr { $channel_x + 3.5 }]
set strip [expr { ($core_x1 - $core_x0) / 15.0 }]
for { set chain 0 } { $chain < 15 } { incr chain } {
  set x [expr { $core_x0 + ($chain + 0.5) * $strip }]
  want_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"] N M7 [expr { $x - 1.0 }] [expr { $x + 1.0 }]
}

# west: feature bus level with the SRAM row, flow below it
want_pins [concat [bus feature_in_data 256] feature_in_valid] W {M4 M6} $band_bottom $band_top
want_pins [concat [bus flow_data 72] flow_valid flow_ready] W M4 $south_bottom $south_top

# east: feature bus level with the SRAM row, samples in the middle of the south band
want_pins [concat [bus feature_out_data 256] feature_out_valid] E {M4 M6} $band_bottom $band_top
set sample_y [expr { ($south_bottom + $south_top) / 2 }]
want_pins [concat [bus sample_data 16] sample_valid sample_ready] E M4 \
  [expr { $sample_y - 6.0 }] [expr { $sample_y + 6.0 }]

set planned {}
foreach entry $pin_plan {
  lappend planned [lindex $entry 0]
}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  if { [lsearch -exact $planned [$bterm getName]] < 0 } {
    error "port [$bterm getName] has no place in the pin plan"
  }
}

foreach side {N E W} {
  foreach layer_name {M4 M5 M6 M7} {
    set pins [lsort -real -index 3 [lsearch -all -inline -index 1 \
      [lsearch -all -inline -index 2 $pin_plan $layer_name] $side]]
    if { [llength $pins] == 0 } {
      continue
    }
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if { $side == "N" } {
      set tracks [$grid getGridX]
      set limit [expr { $die_width - $margin }]
    } else {
      set tracks [$grid getGridY]
      set limit [expr { $die_height - $margin }]
    }
    set origin [microns [lindex $tracks 0]]
    set pitch [expr { [microns [lindex $tracks 1]] - $origin }]
    set width [microns [$layer getWidth]]
    set last -1e9
    foreach entry $pins {
      lassign $entry name side layer_name wanted
      set track [expr { max(round(($wanted - $origin) / $pitch), $last + 2) }]
      set position [expr { $origin + $track * $pitch }]
      if { $position > $limit } {
        error "no room for pin $name on $layer_name"
      }
      set last $track
      switch $side {
        N { set location [list $position [expr { $die_height - 0.096 }]]; set size [list $width 0.192] }
        W { set location [list 0.096 $position]; set size [list 0.192 $width] }
        E { set location [list [expr { $die_width - 0.096 }] $position]; set size [list 0.192 $width] }
      }
      place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
        -force_to_die_boundary
    }
  }
}

# Tap cells; the halo also keeps rows away from the SRAMs
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

report_design_area
write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
