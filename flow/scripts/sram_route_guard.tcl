# M3 guard beside the SRAM side edges

# The SRAM obstructs M1 to M4 over its whole area. The last M3 track
# outside a side edge lies 27 to 29 nm from it, room for an M3 wire but not
# for a via, whose M2 pad then stands 13 nm from the obstruction where 18 nm
# are needed. The router may leave such a via in place through every
# iteration, so a routing blockage one M3 pitch wide along each side edge
# takes the track away. The next track is clear for both vias and keeps
# 18 nm from the blockage. The blockage stays outside the SRAM, so its M4
# pins are reached as before.
set block [ord::get_db_block]
set guard_layer [[ord::get_db_tech] findLayer M3]
set guard_width [$guard_layer getPitch]
set guard_reach [expr { round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron]) }]
set die [$block getDieArea]

set sram_route_guards {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  set bottom [expr { max([$box yMin] - $guard_reach, [$die yMin]) }]
  set top [expr { min([$box yMax] + $guard_reach, [$die yMax]) }]
  foreach { left right } [list [expr { [$box xMin] - $guard_width }] [$box xMin] \
                              [$box xMax] [expr { [$box xMax] + $guard_width }]] {
    lappend sram_route_guards [odb::dbObstruction_create $block $guard_layer $left $bottom $right $top]
  }
}
if { [llength $sram_route_guards] == 0 } {
  error "no SRAM found for the route guards"
}
puts "SRAM route guards: [llength $sram_route_guards] on [$guard_layer getName], [expr { $guard_width / double([$block getDbUnitsPerMicron]) }] um wide"
