# Legalization of the cells that a repair adds

# The rows beside the west feature pins are full, and their hold buffers
# did not fit within the legalizer's default reach of 27 um. A longer
# reach for every cell moved flops away from their clock leaves (port
# registers up to 74 ps late), so the cells placed before a repair are
# locked while the new ones find room. The new ones stay out of the end
# columns of the SRAM row, which hold the port buffers of the feature bus
# and flow pins: with 79 hold buffers placed there as well, their
# horizontal tracks overflowed by some 6,000 in global routing.
proc end_columns {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set halo [expr { round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron]) }]
  set west [$core xMax]
  set east [$core xMin]
  set bottom [$core yMax]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      set west [expr { min($west, [$box xMin] - $halo) }]
      set east [expr { max($east, [$box xMax] + $halo) }]
      set bottom [expr { min($bottom, [$box yMin] - $halo) }]
    }
  }
  return [list [list [$core xMin] $bottom $west [$core yMax]] \
    [list $east $bottom [$core xMax] [$core yMax]]]
}
proc legalize_new_cells { old_cells } {
  set block [ord::get_db_block]
  set old [dict create]
  set locked {}
  foreach inst $old_cells {
    set name [$inst getName]
    dict set old $name 1
    # A cell that a repair resized since movable_cells listed it may
    # overlap its neighbours now, so it is legalized with the new ones.
    if { [dict exists $::listed_masters $name] \
           && [dict get $::listed_masters $name] ne [[$inst getMaster] getName] } {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }

  # A new buffer starts at the centre of its loads, so that it settles
  # beside the flops it delays and not beside its full driver rows.
  foreach inst [$block getInsts] {
    if { [dict exists $old [$inst getName]] || [$inst getPlacementStatus] ne "PLACED" } {
      continue
    }
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if { [$load getInst] ne $inst } {
          lassign [[$load getInst] getLocation] load_x load_y
          incr x $load_x
          incr y $load_y
          incr count
        }
      }
    }
    if { $count > 0 } {
      $inst setLocation [expr { $x / $count }] [expr { $y / $count }]
    }
  }

  set blockages {}
  foreach box [end_columns] {
    lappend blockages [odb::dbBlockage_create $block {*}$box]
  }
  detailed_placement -max_displacement {60 60}
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
# Placed cells, with their masters as they stand now
set listed_masters [dict create]
proc movable_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      lappend cells $inst
      dict set ::listed_masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $cells
}
