# Router's rule check of the spliced database around the changed nets

set_thread_count $::env(ECO_THREADS)
set objects $::env(ECO_LAYOUT_DIR)/objects
set reports $::env(ECO_LAYOUT_DIR)/reports
read_db $::env(ECO_LAYOUT_DIR)/results/final.odb
set block [ord::get_db_block]

set list_file [open $objects/changed_nets.txt]
set changed [split [string trim [read $list_file]] "\n"]
close $list_file

# Checked area
# The scratch session holds every other net as special wiring, and there
# the router does not keep the corner spacing of M2 and M3 to it. Here
# every net is regular, so the rule check sees both sides. The area is the
# changed nets' pins and wires with 2 um around them.
set margin [expr { 2 * [$block getDbUnitsPerMicron] }]
set x0 [set y0 inf]
set x1 [set y1 -inf]
foreach name $changed {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    error "changed net $name is not in the spliced database"
  }
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [[$iterm getInst] getBBox]
  }
  foreach box $boxes {
    set x0 [expr { min($x0, [$box xMin] - $margin) }]
    set y0 [expr { min($y0, [$box yMin] - $margin) }]
    set x1 [expr { max($x1, [$box xMax] + $margin) }]
    set y1 [expr { max($y1, [$box yMax] + $margin) }]
  }
}
set round $::env(ECO_ROUTE_ROUND)
set report $reports/route_check_$round.rpt
drt::check_drc -box [list $x0 $y0 $x1 $y1] -output_file $report -marker_name eco_check

# Markers on changed nets
# The held net of each such marker is routed again with the changed nets in
# the next round. A marker between held nets alone is one of release 1.1's
# layout, which the check of the area also reads.
set names [dict create]
foreach name $changed {
  dict set names [string map {\\ ""} $name] 1
}
set channel [open $report]
set text [read $channel]
close $channel
set markers 0
set neighbours [dict create]
foreach entry [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
  if { ![regexp {srcs:([^\n]*)} $entry -> sources]
       || ![regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
              $entry -> bx0 by0 bx1 by1 layer] } {
    error "unparsed marker in $report: $entry"
  }
  set nets {}
  foreach { -> net } [regexp -all -inline {net:(\S+)} $sources] {
    lappend nets [string map {\\ ""} $net]
  }
  set on_changed 0
  foreach net $nets {
    if { [dict exists $names $net] } {
      set on_changed 1
    }
  }
  if { !$on_changed } {
    continue
  }
  incr markers
  set type [string trim [lindex [split $entry "\n"] 0]]
  puts "Marker on a changed net: $type on $layer at ($bx0 $by0) - ($bx1 $by1), nets [join $nets {, }]"
  foreach net $nets {
    if { ![dict exists $names $net] } {
      set held [$block findNet [string map {[ \\[ ] \\]} $net]]
      if { $held eq "NULL" } {
        error "marker names net $net, which is not in the database"
      }
      if { [$held getSigType] eq "CLOCK" || [string match clknet* $net] } {
        error "marker against clock net $net, which the change must not route"
      }
      dict set neighbours [$held getName] 1
    }
  }
}
set channel [open $objects/route_neighbours_$round.txt w]
foreach name [dict keys $neighbours] {
  puts $channel $name
}
close $channel
puts "Route check round $round: $markers markers on changed nets, [dict size $neighbours] held nets to route again"
