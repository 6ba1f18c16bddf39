# Markers of the detailed router's reports, and the next round of a route
# among held wires, shared by held_route_check.tcl and
# held_route_expand.tcl

# A net by the name a report gives it, with or without its escapes
proc find_net { block name } {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  return $net
}

# Each marker of a router report as {type sources nets box}: the sources
# line as written, the signal nets that it names (special and supply nets
# left out), and {layer x1 y1 x2 y2} in microns, or {} without a box line.
# A report with text but no marker line, a sources line before the first
# marker, or a net that is not in the database stops the step.
proc read_markers { block report_file } {
  set channel [open $report_file]
  set text [read $channel]
  close $channel
  set markers {}
  foreach line [split $text "\n"] {
    if { [regexp {^\s*violation type:\s*(.*)$} $line -> type] } {
      lappend markers [list $type "" {} {}]
      continue
    }
    set last [expr { [llength $markers] - 1 }]
    if { [regexp {^\s*srcs:\s*(.*)$} $line -> sources] } {
      if { $last < 0 } {
        error "sources before the first marker in $report_file: $line"
      }
      set nets {}
      foreach source [regexp -all -inline {\S+} $sources] {
        if { ![string match net:* $source] } {
          continue
        }
        set net [find_net $block [string range $source 4 end]]
        if { $net eq "NULL" } {
          error "a marker names $source, which is not in the database"
        }
        if { ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getName] ni $nets } {
          lappend nets [$net getName]
        }
      }
      lset markers $last 1 $sources
      lset markers $last 2 $nets
    } elseif { [regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                  $line -> x1 y1 x2 y2 layer] && $last >= 0 } {
      lset markers $last 3 [list $layer $x1 $y1 $x2 $y2]
    }
  }
  if { [llength $markers] == 0 && [string trim $text] ne "" } {
    error "$report_file holds no marker line that the step can read"
  }
  return $markers
}

# The next round: the named nets lose their wires and are written as its
# changed nets (mode w) or added to them (mode a); the round starts from
# the database written here.
proc next_round { block objects names mode } {
  foreach name $names {
    set net [$block findNet $name]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    puts "Changed net: $name, [llength [$net getITerms]] pins, [llength [$net getBTerms]] ports"
  }
  set list_file [open $objects/changed_nets.txt $mode]
  puts $list_file [join $names "\n"]
  close $list_file
  write_db $objects/patched.odb
  write_def $objects/patched.def
  close [open $objects/again w]
}
