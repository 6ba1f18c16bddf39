# Route of the changed nets around the held ones, in a scratch session

set_thread_count $::env(ECO_TRIAL_THREADS)
# ECO_ROUTE_TECH_LEF, if given, stands in for the technology LEF here
set lef_files $::env(LEF_FILES)
if { [info exists ::env(ECO_ROUTE_TECH_LEF)] } {
  set lef_files [lreplace $lef_files 0 0 $::env(ECO_ROUTE_TECH_LEF)]
}
foreach file $lef_files {
  read_lef $file
}
set objects $::env(ECO_TRIAL_DIR)/objects
set reports $::env(ECO_TRIAL_DIR)/reports
file mkdir $reports

# Every other signal net is a special net here, made of its own shapes, so
# the router can neither rip it up nor move it. The conversion is made on
# the DEF, since the router is known to crash on one made in a database
# read from .odb.
read_def $objects/held.def
set block [ord::get_db_block]
set list_file [open $objects/changed_nets.txt]
set changed [split [string trim [read $list_file]] "\n"]
close $list_file

# Clock spacing
# A held clock net loses its non-default rule as a special net, and the
# router would then keep only the LEF's spacing from it. The changed nets
# take the widest spacing among the block's rules instead, in this session
# only. Those rules keep the layers' own widths, so the spliced wires need
# no rule. ECO_CLOCK_SPACING = 0 leaves the changed nets at the LEF's
# spacing, for changes whose pins sit among held wires too densely for it.
set widest NULL
if { [info exists ::env(ECO_CLOCK_SPACING)] && !$::env(ECO_CLOCK_SPACING) } {
  set rules {}
} else {
  set rules [$block getNonDefaultRules]
}
set widest_total 0
foreach rule $rules {
  set total 0
  foreach layer [[[ord::get_db] getTech] getLayers] {
    set layer_rule [$rule getLayerRule $layer]
    if { $layer_rule eq "NULL" } {
      continue
    }
    if { [$layer_rule getWidth] != [$layer getWidth] } {
      error "rule [$rule getName] widens [$layer getName]"
    }
    incr total [$layer_rule getSpacing]
  }
  if { $total > $widest_total } {
    set widest $rule
    set widest_total $total
  }
}
if { $widest ne "NULL" } {
  puts "Changed nets take the spacing of rule [$widest getName]"
  foreach name $changed {
    [$block findNet $name] setNonDefaultRule $widest
  }
}

# Global route
# The held wires count as blockages, so the changed nets may see congestion
# that is not there.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment \
  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
# The router keeps no corner spacing to the held wires on M2 and M3, so
# ECO_PIN_LAYER_ADJUSTMENT can keep the changed nets' long runs above them.
if { [info exists ::env(ECO_PIN_LAYER_ADJUSTMENT)] } {
  set_global_routing_layer_adjustment M2-M3 $::env(ECO_PIN_LAYER_ADJUSTMENT)
}
global_route -allow_congestion -verbose

# Detailed route
set start [clock seconds]
detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -output_drc $reports/route_drc.rpt -verbose 1
puts "Detailed route: [expr { [clock seconds] - $start }] s"

set markers 0
if { [file exists $reports/route_drc.rpt] } {
  set report [open $reports/route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "Detailed route: $markers violations left"
if { $markers > 0 } {
  error "$markers routing violations left, listed in $reports/route_drc.rpt"
}

# Wires of the changed nets
# Each net's wire is written as the decoder reads it, for the encoder of
# the splicing session. The decoder returns a patch's rectangle through
# reference arguments, which Tcl cannot pass, so its four offsets are read
# from the wire's data at the patch's index.
set wires [open $objects/changed_wires.tcl w]
set decoder [odb::dbWireDecoder]
foreach name $changed {
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net isSpecial] } {
    error "changed net $name is missing or special in the scratch session"
  }
  set wire [$net getWire]
  set records {}
  if { $wire ne "NULL" } {
    $decoder begin $wire
    while { 1 } {
      set opcode [$decoder next]
      if { $opcode == $::odb::dbWireDecoder_END_DECODE } {
        break
      }
      switch $opcode \
        $::odb::dbWireDecoder_PATH {
          lappend records [list PATH [[$decoder getLayer] getName] [$decoder getWireType]]
        } $::odb::dbWireDecoder_JUNCTION {
          lappend records [list JUNCTION [$decoder getJunctionValue] [$decoder getWireType]]
        } $::odb::dbWireDecoder_POINT {
          lappend records [list POINT {*}[$decoder getPoint] [$decoder getJunctionId]]
        } $::odb::dbWireDecoder_POINT_EXT {
          lappend records [list POINT_EXT {*}[$decoder getPoint_ext] [$decoder getJunctionId]]
        } $::odb::dbWireDecoder_TECH_VIA {
          lappend records [list TECH_VIA [[$decoder getTechVia] getName] [$decoder getJunctionId]]
        } $::odb::dbWireDecoder_VIA {
          lappend records [list VIA [[$decoder getVia] getName] [$decoder getJunctionId]]
        } $::odb::dbWireDecoder_RECT {
          set index [$decoder getJunctionId]
          set offsets {}
          for {set i 0} {$i < 4} {incr i} {
            lappend offsets [$wire getData [expr { $index + $i }]]
          }
          lappend records [list RECT {*}$offsets]
        } $::odb::dbWireDecoder_ITERM {
          set iterm [$decoder getITerm]
          lappend records [list ITERM [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        } $::odb::dbWireDecoder_BTERM {
          lappend records [list BTERM [[$decoder getBTerm] getName]]
        } $::odb::dbWireDecoder_RULE {
          continue
        } default {
          error "net $name holds wire opcode $opcode, which the splice does not copy"
        }
    }
  }
  puts $wires [list dict set changed_wires $name $records]
  puts "Routed net $name: [llength $records] wire records"
}
close $wires
