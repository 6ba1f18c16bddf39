# Power grid: M1/M2 rails, M5/M6 straps, M7 risers, M8/M9 mesh with the block pins

source [file dirname [info script]]/load.tcl
load_design $::env(RESULTS_DIR)/2_1_floorplan.odb

# Pitch derivation
# The bound is 3% static drop on each rail, 21 mV at 0.7 V. The SRAMs draw
# 2 mW each over 702 um2, 2.9 W/mm2. The logic sits in the band south of
# the SRAM row, and we budget 40 mW for it there, about three times what the
# placed netlist draws at an activity of 0.2, because the workload's own
# activity is not known yet. The M9 straps are the block pins, so the drop
# is counted from M9 down. A strap of pitch p, fed at both ends a length L
# apart, collects J*p per um and drops J*p*r*L^2/8 at its middle. A via
# array at a crossing carries J*p1*p2. Sheet resistances are the platform's
# (M1 to M7) and 0.4 ohm/sq on M8 and M9, the via cuts 17.2 ohm (V1 to V3),
# 11.8 (V4, V5) and 8.2 (V6, V7). The M7, M8 and M9 pitch of 10.08 um keeps
# the upper mesh below a quarter of the bound.
set block [ord::get_db_block]
set core [$block getCoreArea]
set sram_bottom [$core yMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    set sram_bottom [expr { min($sram_bottom, [[$inst getBBox] yMin]) }]
  }
}
set logic_area [expr { [$core dx] * double($sram_bottom - [$core yMin]) / 1e6 }]
set logic_power 0.040
set supply 0.7
set drop_limit [expr { 0.03 * $supply }]
set current_density [expr { max($logic_power / $logic_area, 2.9e-6) / $supply }]
set rail_pitch 0.54
set m5_pitch 5.4
set m6_pitch 5.4
set mesh_pitch 10.08
set m8_pitch 10.08

set rail_resistance [expr { 1.0 / (1.0 / 70.4 + 1.0 / 46.2) }]
set m5_resistance [expr { 19.3 * 0.024 / 0.12 }]
set m6_resistance [expr { 11.86 * 0.032 / 0.288 }]
set m7_resistance [expr { 12.53 * 0.032 / 0.544 }]
set m8_resistance [expr { 0.4 / 1.6 }]

proc strap_drop { pitch resistance length } {
  global current_density
  return [expr { $current_density * $pitch * $resistance * $length * $length / 8 }]
}
proc via_drop { pitch1 pitch2 resistance } {
  global current_density
  return [expr { $current_density * $pitch1 * $pitch2 * $resistance }]
}
set drops [list \
  "M1/M2 rails between M5 straps" [strap_drop $rail_pitch $rail_resistance $m5_pitch] \
  "V2 to V4 stack, one cut each" [via_drop $rail_pitch $m5_pitch [expr { 17.2 + 17.2 + 11.8 }]] \
  "M5 straps between M6 straps" [strap_drop $m5_pitch $m5_resistance $m6_pitch] \
  "V5, 4 cuts" [via_drop $m5_pitch $m6_pitch [expr { 11.8 / 4 }]] \
  "M6 straps between M7 risers" [strap_drop $m6_pitch $m6_resistance $mesh_pitch] \
  "V6, 12 cuts" [via_drop $m6_pitch $mesh_pitch [expr { 8.2 / 12 }]] \
  "M7 risers between M8 straps" [strap_drop $mesh_pitch $m7_resistance $m8_pitch] \
  "V7, 40 cuts" [via_drop $mesh_pitch $m8_pitch [expr { 8.2 / 40 }]] \
  "M8 straps between M9 pins" [strap_drop $m8_pitch $m8_resistance $mesh_pitch]]
set total 0.0
puts [format "Static drop estimate for each rail: %.0f mW over %.0f um2 south of the SRAMs, %.1f W/mm2" \
  [expr { 1000 * $logic_power }] $logic_area [expr { 1e6 * $current_density * $supply }]]
foreach { level drop } $drops {
  puts [format "  %-32s %6.2f mV" $level [expr { 1000 * $drop }]]
  set total [expr { $total + $drop }]
}
puts [format "  %-32s %6.2f mV of %.1f mV" total [expr { 1000 * $total }] [expr { 1000 * $drop_limit }]]
if { $total > $drop_limit } {
  error "the grid's pitches exceed the drop bound"
}

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M7 risers sit centred under the M9 straps. The V6 and V8 cut pitches keep the via
# arrays inside the kit's cut spacing, which pdngen's defaults break.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.656 -pitch $mesh_pitch -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $m8_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $mesh_pitch -offset 3.472
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# The SRAMs' supply pins are M4 stripes across the whole macro. The core
# grid's M5 straps run over them and take vias down to M4.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Every supply pin must reach the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if { $unconnected > 0 } {
  error "$unconnected supply pins are unconnected"
}

write_db $::env(RESULTS_DIR)/2_2_power_grid.odb
