# Spare cell groups, placed and fixed after global placement

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Every point of a row must have a group within this reach
set spare_reach [expr { round(15.0 * $dbu) }]

# Group contents: function, master and the tie level of its inputs
# Ties of both levels sit in every group, so that a change can take either
# constant from a short wire. NAND and OAI inputs hold the high tie, the
# others the low one.
set spare_kit {
  dff    SDFHx1_ASAP7_75t_L   low
  dff    SDFHx1_ASAP7_75t_L   low
  nand2  NAND2x1_ASAP7_75t_L  high
  nand2  NAND2x1_ASAP7_75t_L  high
  nor2   NOR2x1_ASAP7_75t_L   low
  nor2   NOR2x1_ASAP7_75t_L   low
  aoi21  AOI21x1_ASAP7_75t_L  low
  aoi22  AOI22x1_ASAP7_75t_L  low
  oai21  OAI21x1_ASAP7_75t_L  high
  oai22  OAI22x1_ASAP7_75t_L  high
  inv    INVx2_ASAP7_75t_L    low
  inv    INVx2_ASAP7_75t_L    low
  ao22   AO22x1_ASAP7_75t_L   low
  ao22   AO22x1_ASAP7_75t_L   low
  buf    BUFx8_ASAP7_75t_L    low
  buf    BUFx12f_ASAP7_75t_L  low
  delay  HB1xp67_ASAP7_75t_L  low
  delay  HB4xp67_ASAP7_75t_L  low
}
set tie_masters {tielo TIELOx1_ASAP7_75t_L tiehi TIEHIx1_ASAP7_75t_L}

# Standard-cell area
# Row pieces outside the SRAM halos and inside the die. Pieces of equal
# x extent on adjacent rows merge into one region: the south band and the
# channel of each SRAM pair.
set halo [expr { round($::env(MACRO_HALO) * $dbu) }]
set keepouts {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend keepouts [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
      [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
  }
}
set die [$block getDieArea]
set pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans [list [list [expr { max([$box xMin], [$die xMin]) }] [expr { min([$box xMax], [$die xMax]) }]]]
  foreach rect $keepouts {
    lassign $rect kx0 ky0 kx1 ky1
    if { $ky1 <= [$box yMin] || $ky0 >= [$box yMax] } {
      continue
    }
    set cut {}
    foreach span $spans {
      lassign $span sx0 sx1
      if { $kx1 <= $sx0 || $kx0 >= $sx1 } {
        lappend cut $span
        continue
      }
      if { $kx0 > $sx0 } {
        lappend cut [list $sx0 $kx0]
      }
      if { $kx1 < $sx1 } {
        lappend cut [list $kx1 $sx1]
      }
    }
    set spans $cut
  }
  foreach span $spans {
    lassign $span sx0 sx1
    lappend pieces [list $sx0 $sx1 [$box yMin] [$box yMax] [$row getOrient] \
      [lindex [$row getOrigin] 0] [[$row getSite] getWidth]]
  }
}
if { [llength $pieces] == 0 } {
  error "no row outside the SRAM halos"
}

set regions {}
set by_extent [dict create]
foreach piece $pieces {
  dict lappend by_extent "[lindex $piece 0] [lindex $piece 1]" $piece
}
dict for { extent members } $by_extent {
  lassign $extent rx0 rx1
  set members [lsort -integer -index 2 $members]
  set ry0 [lindex $members 0 2]
  set ry1 [lindex $members 0 3]
  foreach piece [lrange $members 1 end] {
    if { [lindex $piece 2] > $ry1 } {
      lappend regions [list $rx0 $ry0 $rx1 $ry1]
      set ry0 [lindex $piece 2]
    }
    set ry1 [lindex $piece 3]
  }
  lappend regions [list $rx0 $ry0 $rx1 $ry1]
}

# Grid
# Each region is cut into equal tiles, as few as keep the tile's half
# diagonal within the reach, and a group stands at every tile's centre.
set points {}
foreach region $regions {
  lassign $region rx0 ry0 rx1 ry1
  set width [expr { double($rx1 - $rx0) }]
  set height [expr { double($ry1 - $ry0) }]
  set best {}
  for { set columns 1 } { $columns <= 64 } { incr columns } {
    for { set rows 1 } { $rows <= 64 } { incr rows } {
      set reach [expr { hypot($width / $columns / 2, $height / $rows / 2) }]
      if { $reach > $spare_reach } {
        continue
      }
      set tiles [expr { $columns * $rows }]
      if { $best == {} || $tiles < [lindex $best 0] || ($tiles == [lindex $best 0] && $reach < [lindex $best 3]) } {
        set best [list $tiles $columns $rows $reach]
      }
      break
    }
  }
  lassign $best tiles columns rows reach
  puts [format "Spare region %.3f %.3f to %.3f %.3f um: %d x %d tiles of %.2f x %.2f um, reach %.2f um" \
    [expr { $rx0 / double($dbu) }] [expr { $ry0 / double($dbu) }] [expr { $rx1 / double($dbu) }] \
    [expr { $ry1 / double($dbu) }] $columns $rows [expr { $width / $columns / $dbu }] \
    [expr { $height / $rows / $dbu }] [expr { $reach / $dbu }]]
  for { set i 0 } { $i < $columns } { incr i } {
    for { set j 0 } { $j < $rows } { incr j } {
      lappend points [list [expr { round($rx0 + ($i + 0.5) * $width / $columns) }] \
        [expr { round($ry0 + ($j + 0.5) * $height / $rows) }]]
    }
  }
}
set points [lsort -integer -index 1 [lsort -integer -index 0 $points]]

# Worst distance from a row point to its nearest group, on a 1 um raster
set worst 0.0
foreach region $regions {
  lassign $region rx0 ry0 rx1 ry1
  for { set y $ry0 } { $y <= $ry1 } { incr y $dbu } {
    for { set x $rx0 } { $x <= $rx1 } { incr x $dbu } {
      set nearest 1e18
      foreach point $points {
        set nearest [expr { min($nearest, hypot($x - [lindex $point 0], $y - [lindex $point 1])) }]
      }
      set worst [expr { max($worst, $nearest) }]
    }
  }
}

# Occupied sites
# Taps, the reset buffers and the spares placed so far. Other cells are
# not legal yet, and detailed placement moves them off the spares.
set taken [dict create]
proc take_sites { taken_name box } {
  upvar $taken_name taken
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isFixed] } {
    continue
  }
  take_sites taken [$inst getBBox]
}

# Nearest free legal spot for a cell of this width, as {x y orient}
proc free_spot { taken pieces px py width height } {
  set best {}
  set best_cost 1e18
  foreach piece $pieces {
    lassign $piece x0 x1 y0 y1 orient origin site
    set dy [expr { abs(($y0 + $y1) / 2.0 - $py) }]
    if { $dy >= $best_cost || $y1 - $y0 != $height } {
      continue
    }
    set occupied [expr { [dict exists $taken $y0] ? [lsort -integer -index 0 [dict get $taken $y0]] : {} }]
    set gap_start $x0
    foreach span [concat $occupied [list [list $x1 $x1]]] {
      lassign $span ox0 ox1
      set gap_end [expr { min($ox0, $x1) }]
      set first [expr { $origin + (($gap_start - $origin + $site - 1) / $site) * $site }]
      set last [expr { $origin + (($gap_end - $width - $origin) / $site) * $site }]
      if { $last >= $first } {
        set x [expr { $origin + round(($px - $width / 2.0 - $origin) / $site) * $site }]
        set x [expr { min(max($x, $first), $last) }]
        set cost [expr { hypot($x + $width / 2.0 - $px, $dy) }]
        if { $cost < $best_cost } {
          set best_cost $cost
          set best [list $x $y0 $orient]
        }
      }
      set gap_start [expr { max($gap_start, $ox1) }]
    }
  }
  return $best
}

# Groups
set clock_net [[$block findBTerm core_clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set spare_count 0
set kept {}
set group 0
foreach point $points {
  lassign $point px py
  set prefix [format "spare_g%02d" $group]
  set members {}
  foreach { function master_name level } [concat $spare_kit [list tielo [dict get $tie_masters tielo] - \
      tiehi [dict get $tie_masters tiehi] -]] {
    set master [$db findMaster $master_name]
    if { $master == "NULL" } {
      error "no master $master_name for the spares"
    }
    if { $function in {tielo tiehi} } {
      set name ${prefix}_$function
    } else {
      set index [llength [lsearch -all -index 0 $members $function]]
      set name ${prefix}_${function}_$index
    }
    set spot [free_spot $taken $pieces $px $py [$master getWidth] [$master getHeight]]
    if { $spot == {} } {
      error "no free site for $name"
    }
    lassign $spot x y orient
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    # FIRM is the database's name for DEF's FIXED
    $inst setPlacementStatus FIRM
    take_sites taken [$inst getBBox]
    lappend members [list $function $inst $level]
    incr spare_count
  }

  # Ties
  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  foreach entry $members {
    lassign $entry function inst level
    if { $function eq "tielo" } {
      [$inst findITerm L] connect $low
    } elseif { $function eq "tiehi" } {
      [$inst findITerm H] connect $high
    } elseif { $function eq "dff" } {
      [$inst findITerm D] connect $low
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm CLK] connect $clock_net
    } else {
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm connect [expr { $level eq "high" ? $high : $low }]
        }
      }
    }
  }

  foreach entry $members {
    lassign $entry function inst
    if { $function ne "dff" } {
      lappend kept $inst
    }
  }
  lappend kept $low $high

  set box [list $px $py $px $py]
  foreach entry $members {
    set cell [[lindex $entry 1] getBBox]
    set box [list [expr { min([lindex $box 0], [$cell xMin]) }] [expr { min([lindex $box 1], [$cell yMin]) }] \
      [expr { max([lindex $box 2], [$cell xMax]) }] [expr { max([lindex $box 3], [$cell yMax]) }]]
  }
  puts [format "  %s at (%.2f %.2f) um, %d cells in %.2f to %.2f, %.2f to %.2f um" $prefix \
    [expr { $px / double($dbu) }] [expr { $py / double($dbu) }] [llength $members] \
    {*}[lmap value [list [lindex $box 0] [lindex $box 2] [lindex $box 1] [lindex $box 3]] \
      { expr { $value / double($dbu) } }]]
  incr group
}

# Repair keeps off the combinational spares, the ties and their nets. The
# flops stay free, since a dont_touch flop stops the tree builder (ODB-0370).
# global_connect skips dont_touch cells, so the supplies come first.
global_connect
foreach object $kept {
  $object setDoNotTouch 1
}

set cells 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![[$inst getMaster] isBlock] && ![string match TAPCELL* $master_name] } {
    incr cells
  }
}
puts [format "Spares: %d groups, %d cells, %.2f%% of %d cells; worst distance to a group %.2f um" \
  $group $spare_count [expr { 100.0 * $spare_count / $cells }] $cells [expr { $worst / $dbu }]]
