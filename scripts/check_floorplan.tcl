# Holds a placed database and the flow settings to the floorplan and scan targets

# Targets of the specification and the floorplan plan
set target_utilization 0.46
set target_halo 1.5
set target_channel 8.0
set top_signal_layer 7
set slvt_limit 0.28
set core_chains 15
set chains 16
# Placed cells may grow past the starting utilization by repair, up to here
set utilization_ceiling 0.60
# Spare group contents, by function and the master's name stem
set spare_kit {
  dff_0 SDFH dff_1 SDFH nand2_0 NAND2 nand2_1 NAND2 nor2_0 NOR2 nor2_1 NOR2
  aoi21_0 AOI21 aoi22_0 AOI22 oai21_0 OAI21 oai22_0 OAI22 inv_0 INV inv_1 INV
  ao22_0 AO22 ao22_1 AO22 buf_0 BUF buf_1 BUF delay_0 HB delay_1 HB
  tielo TIELO tiehi TIEHI
}
# Outline fixed at RTL freeze, in um
set frozen_die {171.180 85.590}

source [file dirname [info script]]/judge.tcl
proc microns { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}
proc layer_number { name } {
  if { ![regexp {^M([0-9])$} $name -> number] } {
    error "unknown layer $name"
  }
  return $number
}

read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Flow settings
judge [expr { $::env(CORE_UTILIZATION) == $target_utilization }] "setting CORE_UTILIZATION" \
  $::env(CORE_UTILIZATION)
judge [expr { $::env(MACRO_HALO) == $target_halo }] "setting MACRO_HALO" $::env(MACRO_HALO)
judge [expr { [layer_number $::env(MAX_ROUTING_LAYER)] <= $top_signal_layer \
  && [layer_number $::env(MIN_ROUTING_LAYER)] >= 1 }] "setting routing layers" \
  "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), clocks from $::env(MIN_CLOCK_ROUTING_LAYER)"
judge [expr { $::env(SLVT_LIMIT) <= $slvt_limit }] "setting SLVT_LIMIT" $::env(SLVT_LIMIT)

# Outline
judge [expr { [$die dx] == 2 * [$die dy] }] "outline 2:1, long side east-west" \
  [format "%.3f x %.3f um" [microns [$die dx]] [microns [$die dy]]]

judge [expr { abs([microns [$die dx]] - [lindex $frozen_die 0]) < 0.0005 \
  && abs([microns [$die dy]] - [lindex $frozen_die 1]) < 0.0005 }] "outline fixed at RTL freeze" \
  [format "%.3f x %.3f um, frozen %.3f x %.3f um" [microns [$die dx]] [microns [$die dy]] {*}$frozen_die]

# SRAMs, found by their master and the bank index in their name
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    if { [regexp {bank[^0-9/.]*\[?([0-7])\]?[^0-9]} [$inst getName] -> bank] } {
      lappend srams [list $bank $inst]
    } else {
      judge 0 "SRAM name" "no bank index in [$inst getName]"
    }
  }
}
set srams [lsort -integer -index 0 $srams]
set banks [lsort -integer -unique [lmap entry $srams { lindex $entry 0 }]]
judge [expr { [llength $srams] == 8 && $banks eq {0 1 2 3 4 5 6 7} }] "SRAM count" \
  "[llength $srams] SRAMs, banks $banks"
set halo_boxes {}
set halo [expr { round($target_halo * $dbu) }]
foreach entry $srams {
  lassign $entry bank inst
  set box [$inst getBBox]
  set pair [expr { $bank / 2 }]
  set wanted [expr { $bank % 2 == 0 ? "MY" : "R0" }]
  set where [format "bank %d at (%.3f %.3f) %s" $bank [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
  judge [expr { [$inst getOrient] == $wanted }] "SRAM orientation" "$where, wanted $wanted"
  judge [$inst isFixed] "SRAM fixed" "$where, [$inst getPlacementStatus]"
  judge [expr { [$box yMax] == [$core yMax] && [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] }] \
    "SRAM flush with the core's north edge" $where
  judge [expr { [$box xMin] % round(0.054 * $dbu) == 0 && [$box yMin] % round(0.048 * $dbu) == 0 }] \
    "SRAM on the grid" "$where, on the site grid, pins on M4 tracks"
  lappend halo_boxes [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
    [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
  set sram_box($bank) $box
}
for { set pair 0 } { $pair < 4 && [llength $srams] == 8 } { incr pair } {
  set west $sram_box([expr { 2 * $pair }])
  set east $sram_box([expr { 2 * $pair + 1 }])
  set channel [microns [expr { [$east xMin] - [$west xMax] }]]
  judge [expr { abs($channel - $target_channel) <= 0.5 }] "pair $pair channel" \
    [format "%.3f um between bank %d and bank %d" $channel [expr { 2 * $pair }] [expr { 2 * $pair + 1 }]]
  if { $pair > 0 } {
    set previous $sram_box([expr { 2 * $pair - 1 }])
    judge [expr { [$west xMin] >= [$previous xMax] }] "pair $pair east of pair [expr { $pair - 1 }]" \
      [format "%.3f um back to back" [microns [expr { [$west xMin] - [$previous xMax] }]]]
  }
}

# Keep-outs: no row inside a halo, and no standard cell once the cells are
# legalized (global placement lets them overlap the SRAMs for a while)
proc overlaps { box rect } {
  lassign $rect x0 y0 x1 y1
  return [expr { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 }]
}
set row_ys [dict create]
set row_intruders 0
foreach row [$block getRows] {
  dict set row_ys [[$row getBBox] yMin] 1
  foreach rect $halo_boxes {
    if { [overlaps [$row getBBox] $rect] } {
      incr row_intruders
    }
  }
}
judge [expr { $row_intruders == 0 }] "rows clear of the $target_halo um SRAM halos" "$row_intruders rows inside"
set legal 1
set cell_intruders 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" || ![$inst isPlaced] } {
    continue
  }
  if { ![dict exists $row_ys [[$inst getBBox] yMin]] } {
    set legal 0
  }
  foreach rect $halo_boxes {
    if { [overlaps [$inst getBBox] $rect] } {
      incr cell_intruders
    }
  }
}
if { $legal } {
  judge [expr { $cell_intruders == 0 }] "cells clear of the SRAM halos" "$cell_intruders cells inside"
} else {
  puts "NOTE  cells clear of the SRAM halos: not judged, the cells are not legalized yet"
}

# Utilization against the core outside the SRAM halos
proc union_area { rects } {
  set xs {}
  foreach rect $rects {
    lappend xs [lindex $rect 0] [lindex $rect 2]
  }
  set xs [lsort -integer -unique $xs]
  set area 0.0
  for { set i 0 } { $i < [llength $xs] - 1 } { incr i } {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs [expr { $i + 1 }]]
    set spans {}
    foreach rect $rects {
      if { [lindex $rect 0] <= $x0 && [lindex $rect 2] >= $x1 } {
        lappend spans [list [lindex $rect 1] [lindex $rect 3]]
      }
    }
    set covered 0
    set top -1e18
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      set y0 [expr { max($y0, $top) }]
      if { $y1 > $y0 } {
        set covered [expr { $covered + $y1 - $y0 }]
        set top $y1
      }
    }
    set area [expr { $area + double($x1 - $x0) * $covered }]
  }
  return $area
}
set clipped {}
foreach rect $halo_boxes {
  lassign $rect x0 y0 x1 y1
  lappend clipped [list [expr { max($x0, [$core xMin]) }] [expr { max($y0, [$core yMin]) }] \
    [expr { min($x1, [$core xMax]) }] [expr { min($y1, [$core yMax]) }]]
}
set free_area [expr { ([$core dx] * double([$core dy]) - [union_area $clipped]) / ($dbu * $dbu) }]
set cell_area 0.0
set cells 0
set slvt 0
set spare_cells 0
set spare_slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    continue
  }
  set cell_area [expr { $cell_area + [microns [$master getWidth]] * [microns [$master getHeight]] }]
  incr cells
  set is_slvt [string match *_SL [$master getName]]
  incr slvt $is_slvt
  if { [string match spare_* [$inst getName]] } {
    incr spare_cells
    incr spare_slvt $is_slvt
  }
}
set start_property [odb::dbDoubleProperty_find $block start_cell_area]
if { $start_property == "NULL" } {
  judge 0 "starting utilization" "the database does not record the starting cell area"
} else {
  set start [expr { [$start_property getValue] / $free_area }]
  judge [expr { $start <= $target_utilization + 0.0005 && $start >= $target_utilization - 0.02 }] \
    "starting utilization" [format "%.1f%% of %.1f um2 outside the halos" [expr { 100 * $start }] $free_area]
}
set utilization [expr { $cell_area / $free_area }]
judge [expr { $utilization <= $utilization_ceiling }] "placed utilization" \
  [format "%.1f%% (%.1f um2 in %d cells)" [expr { 100 * $utilization }] $cell_area $cells]

# Threshold voltage mix, with and without the spares
judge [expr { $cells > 0 && $slvt <= $slvt_limit * $cells }] "SLVT share" \
  [format "%d of %d cells, %.1f%%" $slvt $cells [expr { 100.0 * $slvt / max($cells, 1) }]]
set logic_cells [expr { $cells - $spare_cells }]
set logic_slvt [expr { $slvt - $spare_slvt }]
judge [expr { $logic_cells > 0 && $logic_slvt <= $slvt_limit * $logic_cells }] "SLVT share without spares" \
  [format "%d of %d cells, %.1f%%" $logic_slvt $logic_cells [expr { 100.0 * $logic_slvt / max($logic_cells, 1) }]]

# Pin edges from the port table of the interface document
set document [open doc/interface.rst]
set text [read $document]
close $document
set edges [dict create]
foreach { match port edge } [regexp -all -inline \
  {\* - ``([a-z_]+)``\s*\n\s*- (?:in|out)\s*\n\s*- [0-9]+\s*\n\s*- (north|south|east|west)} $text] {
  dict set edges $port $edge
}
judge [expr { [dict size $edges] > 0 }] "port table" "[dict size $edges] ports in the interface document"
set wrong_edge 0
set wrong_layer 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend layers [$shape getTechLayer]
    }
  }
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    foreach layer $layers {
      if { [$layer getName] ni {M8 M9} } {
        puts "      supply pin $name on [$layer getName]"
        incr wrong_layer
      }
    }
    continue
  }
  regsub {\[[0-9]+\]$} $name {} port
  if { [$box yMax] == [$die yMax] } {
    set edge north
  } elseif { [$box yMin] == [$die yMin] } {
    set edge south
  } elseif { [$box xMin] == [$die xMin] } {
    set edge west
  } elseif { [$box xMax] == [$die xMax] } {
    set edge east
  } else {
    set edge inside
  }
  if { ![dict exists $edges $port] || [dict get $edges $port] != $edge } {
    puts "      $name on the $edge edge"
    incr wrong_edge
  }
  set direction [expr { $edge in {north south} ? "VERTICAL" : "HORIZONTAL" }]
  foreach layer $layers {
    if { [layer_number [$layer getName]] > $top_signal_layer || [$layer getDirection] != $direction } {
      puts "      $name on [$layer getName]"
      incr wrong_layer
    }
  }
}
judge [expr { $wrong_edge == 0 }] "pin edges" "$wrong_edge pins off the edge that the port table gives"
judge [expr { $wrong_layer == 0 }] "pin layers" \
  "$wrong_layer pins off M1-M7 or across their edge, or supply pins off M8-M9"

# Refill words above their banks
set misplaced 0
foreach bterm [$block getBTerms] {
  if { [regexp {^refill_data\[([0-9]+)\]$} [$bterm getName] -> bit] && [llength $srams] == 8 } {
    set box $sram_box([expr { $bit / 64 }])
    set x [expr { ([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2 }]
    if { $x < [$box xMin] || $x > [$box xMax] } {
      incr misplaced
    }
  }
}
judge [expr { $misplaced == 0 }] "refill pins above their banks" "$misplaced bits elsewhere"

# Routing layers: signal wires up to M7, supply wires on M8 and M9 only
set high_signal 0
set foreign_supply 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    incr foreign_supply
  }
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  set high 0
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $shape] } {
      if { [regexp {^M([0-9])$} [[$shape cget -layer] getName] -> number] && $number > $top_signal_layer } {
        set high 1
      }
    }
  }
  incr high_signal $high
}
judge [expr { $high_signal == 0 && $foreign_supply == 0 }] "routing layers" \
  "$high_signal signal nets on M8 or M9, $foreign_supply special wires on signal nets"

# Every flop is a scan flop
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match SDFH* $master_name] } {
    lappend scan_flops $inst
  } elseif { [regexp {^(DFF|SDF|DHL|DLL)} $master_name] } {
    lappend plain [$inst getName]
  }
}
judge [expr { [llength $plain] == 0 && [llength $scan_flops] > 0 }] "scan flops" \
  "[llength $scan_flops] scan flops, [llength $plain] others [lrange $plain 0 4]"

# Chains: scan_in[i] through SI and QN to scan_out[i], one clock each
proc is_repeater { inst } {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc pin_of { inst io } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] == $io && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      return $iterm
    }
  }
  return NULL
}
# The clock of each flop, through clock gates and repeaters, and the flops
# that no clock gate feeds
set clock_of [dict create]
set ungated [dict create]
foreach clock {core_clk cfg_clk} {
  set nets [list [list [[$block findBTerm $clock] getNet] 0]]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets entry]
    lassign $entry net gated
    if { $net == "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] != "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if { [string match SDFH* $master_name] && [[$iterm getMTerm] getName] == "CLK" } {
        dict set clock_of [$inst getName] $clock
        if { !$gated } {
          dict set ungated [$inst getName] 1
        }
      } elseif { [string match ICG* $master_name] && [[$iterm getMTerm] getName] == "CLK" } {
        lappend nets [list [[$inst findITerm GCLK] getNet] 1]
      } elseif { [is_repeater $inst] } {
        lappend nets [list [[pin_of $inst OUTPUT] getNet] $gated]
      }
    }
  }
}
# Next element of a chain: the SI or the scan_out port behind a net,
# through repeaters
proc next_in_chain { net } {
  set found {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    if { $net == "NULL" } {
      continue
    }
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] != "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] == "SI" && [string match SDFH* [[$inst getMaster] getName]] } {
        lappend found $inst
      } elseif { [is_repeater $inst] } {
        lappend nets [[pin_of $inst OUTPUT] getNet]
      }
    }
  }
  return $found
}
set stitched 0
set chain_of [dict create]
for { set chain 0 } { $chain < $chains } { incr chain } {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set next [next_in_chain [expr { $bterm == "NULL" ? "NULL" : [$bterm getNet] }]]
  set length 0
  set clocks {}
  set problem ""
  while { 1 } {
    if { [llength $next] != 1 } {
      set problem "branches into [llength $next] after $length flops"
      break
    }
    set element [lindex $next 0]
    if { [string match *dbBTerm* $element] } {
      if { [$element getName] != "scan_out\[$chain\]" } {
        set problem "ends on [$element getName]"
      }
      break
    }
    incr length
    if { $length > [llength $scan_flops] } {
      set problem "loops"
      break
    }
    set name [$element getName]
    dict set chain_of $name $chain
    lappend clocks [expr { [dict exists $clock_of $name] ? [dict get $clock_of $name] : "none" }]
    set next [next_in_chain [[$element findITerm QN] getNet]]
  }
  set clocks [lsort -unique $clocks]
  set wanted [expr { $chain < $core_chains ? "core_clk" : "cfg_clk" }]
  if { $problem == "" && $clocks != $wanted } {
    set problem "clocked by $clocks"
  }
  judge [expr { $problem == "" }] "scan chain $chain" \
    [expr { $problem == "" ? "$length flops on $wanted" : $problem }]
  incr stitched $length
}
judge [expr { $stitched == [llength $scan_flops] }] "scan coverage" \
  "$stitched of [llength $scan_flops] scan flops on the chains"

# Spares
# Groups by name, each complete, placed, fixed and LVT. Combinational
# spares and ties are dont_touch, with every input on a tie of their own
# group. Spare flops stay free of dont_touch for the tree builder, take the
# ungated core clock and sit on a core_clk chain.
# A change in metal only lists the spares that it wired in SPARES_USED
# (instance, cell, use), and those leave their ties.
set used_spares [dict create]
if { [info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne "" } {
  set channel [open $::env(SPARES_USED)]
  foreach line [split [string trim [read $channel]] "\n"] {
    dict set used_spares [lindex $line 0] 1
  }
  close $channel
  judge [expr { [dict size $used_spares] > 0 }] "used spares listed" \
    "[dict size $used_spares] in $::env(SPARES_USED)"
}
set groups [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^spare_g([0-9]+)_(.+)$} [$inst getName] -> group member] } {
    dict set groups $group $member $inst
  }
}
judge [expr { [dict size $groups] > 0 }] "spare groups" \
  "[dict size $groups] groups, [llength [lsearch -all [lmap inst [$block getInsts] { $inst getName }] spare_*]] cells"
set incomplete {}
set unplaced {}
set wrong_master {}
set untouched {}
set touched {}
set loose {}
set off_chain {}
set gated_clock {}
dict for { group members } $groups {
  set missing {}
  dict for { member stem } $spare_kit {
    if { ![dict exists $members $member] } {
      lappend missing $member
    }
  }
  dict for { member inst } $members {
    if { ![dict exists $spare_kit $member] } {
      lappend missing "extra $member"
    }
  }
  if { [llength $missing] > 0 } {
    lappend incomplete "g$group ([join $missing {, }])"
  }
  set ties {}
  foreach tie {tielo tiehi} {
    if { [dict exists $members $tie] } {
      set tie_net [[pin_of [dict get $members $tie] OUTPUT] getNet]
      if { $tie_net != "NULL" } {
        lappend ties $tie_net
      }
    }
  }
  dict for { member inst } $members {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if { ![$inst isPlaced] || ![$inst isFixed] } {
      lappend unplaced "$name [$inst getPlacementStatus]"
    }
    if { [dict exists $spare_kit $member] && \
         ![regexp "^[dict get $spare_kit $member]\[0-9\]*x\[0-9p\]+f?_ASAP7_75t_L\$" $master_name] } {
      lappend wrong_master "$name $master_name"
    }
    if { [string match dff_* $member] } {
      if { [$inst isDoNotTouch] } {
        lappend touched $name
      }
      if { ![dict exists $chain_of $name] || [dict get $chain_of $name] >= $core_chains } {
        lappend off_chain $name
      }
      if { ![dict exists $ungated $name] || [dict get $clock_of $name] ne "core_clk" } {
        lappend gated_clock $name
      }
      continue
    }
    if { ![$inst isDoNotTouch] } {
      lappend untouched $name
    }
    if { $member in {tielo tiehi} || [dict exists $used_spares $name] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ni $ties } {
        lappend loose "$name/[[$iterm getMTerm] getName]"
      }
    }
  }
}
judge [expr { [llength $incomplete] == 0 }] "spare groups complete" \
  "[llength $incomplete] groups incomplete [lrange $incomplete 0 4]"
judge [expr { [llength $wrong_master] == 0 }] "spare masters LVT of their function" \
  "[llength $wrong_master] others [lrange $wrong_master 0 4]"
judge [expr { [llength $unplaced] == 0 }] "spares fixed" "[llength $unplaced] not fixed [lrange $unplaced 0 4]"
judge [expr { [llength $untouched] == 0 }] "combinational spares and ties dont_touch" \
  "[llength $untouched] without [lrange $untouched 0 4]"
judge [expr { [llength $loose] == 0 }] "spare inputs on their group's ties" \
  "[llength $loose] pins elsewhere [lrange $loose 0 4]"
judge [expr { [llength $touched] == 0 }] "spare flops free of dont_touch" \
  "[llength $touched] dont_touch [lrange $touched 0 4]"
judge [expr { [llength $gated_clock] == 0 }] "spare flops on the ungated core clock" \
  "[llength $gated_clock] elsewhere [lrange $gated_clock 0 4]"
judge [expr { [llength $off_chain] == 0 }] "spare flops on core_clk chains" \
  "[llength $off_chain] off [lrange $off_chain 0 4]"

if { $failures > 0 } {
  puts "$failures checks failed"
  exit 1
}
puts "All floorplan and scan checks passed"
