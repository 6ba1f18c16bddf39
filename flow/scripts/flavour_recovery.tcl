# Flavour recovery on setup slack

proc output_slack { inst } {
  set worst INF
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if { $slack ne "INF" && ($worst eq "INF" || $slack < $worst) } {
      set worst $slack
    }
  }
  return $worst
}

# Logic cells in SLVT and LVT whose slow-corner setup slack exceeds the
# margin move to RVT, the most slack first. SLVT cells take about 45% more
# internal power per transition than RVT ones in these libraries, and
# synthesis maps many of them on paths with hundreds of ps to spare. A
# batch is timed once, and each of its cells whose own slack fell under
# the margin goes back. Registers, clock gates and the clock network keep
# their flavour, since their delays set the tree's balance.
proc recover_flavours { margin target } {
  set candidates {}
  foreach inst [get_cells *] {
    set ref [get_property $inst ref_name]
    if { ![regexp {^(.*)_(SL|L)$} $ref -> base flavour] } {
      continue
    }
    if { [regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP|TIE)} $base] } {
      continue
    }
    if { [regexp {^(clkbuf|clock_trim|sram_clock)} [get_full_name $inst]] } {
      continue
    }
    if { [[sta::sta_to_db_inst $inst] isDoNotTouch] } {
      continue
    }
    if { [get_lib_cells -quiet */${base}_$target] eq "" } {
      continue
    }
    set slack [output_slack $inst]
    if { $slack eq "INF" || $slack < $margin } {
      continue
    }
    lappend candidates [list $inst $slack $base $ref]
  }

  set kept 0
  set restored 0
  set batch {}
  set ordered [lsort -real -decreasing -index 1 $candidates]
  foreach entry [concat $ordered [list {}]] {
    if { $entry ne "" } {
      lassign $entry inst slack base ref
      replace_cell $inst ${base}_$target
      lappend batch $entry
    }
    if { [llength $batch] == 500 || ($entry eq "" && [llength $batch] > 0) } {
      foreach item $batch {
        lassign $item inst slack base ref
        set now [output_slack $inst]
        if { $now ne "INF" && $now < $margin } {
          replace_cell $inst $ref
          incr restored
        } else {
          incr kept
        }
      }
      set batch {}
    }
  }
  puts "Flavour recovery: [llength $candidates] cells with $margin ps of slack, $kept moved to $target, $restored restored"
}
