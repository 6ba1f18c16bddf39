# Wires of the changed nets into the patched database, then its final views

set_thread_count $::env(ECO_TRIAL_THREADS)
set objects $::env(ECO_TRIAL_DIR)/objects
set results $::env(ECO_TRIAL_DIR)/results
set reports $::env(ECO_TRIAL_DIR)/reports
file mkdir $results
read_db $objects/patched.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Splice
# Junction ids of the scratch session's wires map to those of the encoder.
set changed_wires [dict create]
source $objects/changed_wires.tcl
set encoder [odb::dbWireEncoder]
dict for {name records} $changed_wires {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    error "changed net $name is not in the patched database"
  }
  if { [$net getWire] ne "NULL" } {
    error "changed net $name still has a wire in the patched database"
  }
  if { [llength $records] == 0 } {
    continue
  }
  set junctions [dict create]
  $encoder begin [odb::dbWire_create $net]
  foreach record $records {
    set fields [lassign $record kind]
    switch $kind {
      PATH {
        lassign $fields layer type
        $encoder newPath [$tech findLayer $layer] $type
      }
      JUNCTION {
        lassign $fields junction type
        $encoder newPath [dict get $junctions $junction] $type
      }
      POINT {
        lassign $fields x y junction
        dict set junctions $junction [$encoder addPoint $x $y]
      }
      POINT_EXT {
        lassign $fields x y extension junction
        dict set junctions $junction [$encoder addPoint $x $y $extension]
      }
      TECH_VIA {
        lassign $fields via junction
        set tech_via [$tech findVia $via]
        if { $tech_via eq "NULL" } {
          error "via $via of net $name is not in the technology"
        }
        dict set junctions $junction [$encoder addTechVia $tech_via]
      }
      VIA {
        lassign $fields via junction
        set block_via [$block findVia $via]
        if { $block_via eq "NULL" } {
          error "via $via of net $name is not in the patched database"
        }
        dict set junctions $junction [$encoder addVia $block_via]
      }
      RECT {
        $encoder addRect {*}$fields
      }
      ITERM {
        lassign $fields inst_name mterm_name
        $encoder addITerm [[$block findInst $inst_name] findITerm $mterm_name]
      }
      BTERM {
        $encoder addBTerm [$block findBTerm [lindex $fields 0]]
      }
    }
  }
  $encoder end
  puts "Spliced net $name: [llength $records] wire records"
}

check_antennas -report_file $reports/antennas.rpt

# Final views
write_db $results/final.odb
write_def $results/final.def
