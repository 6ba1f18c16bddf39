# Connectivity and routed wire length of a signoff database for power_split.py

read_db $::env(POWER_DB)
set block [ord::get_db_block]
set dump [open $::env(POWER_NETLIST) w]

# Ports
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  puts $dump "port [$bterm getName] [$bterm getIoType] [$net getName]"
}

# Instances and their signal pins
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $dump "instance [$inst getName] [$master getName] [$master getType]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set mterm [$iterm getMTerm]
    puts $dump "pin [$inst getName] [$mterm getName] [$iterm getIoType] [$mterm getSigType] [$net getName]"
  }
}

# Routed length of every net
# A net without wires (a driver alone) gets no line.
set lengths $::env(POWER_NETLIST).wires
suppress_message GRT 239
suppress_message GRT 240
report_wire_length -net [get_nets *] -detailed_route -file $lengths
set report [open $lengths]
gets $report
while { [gets $report line] >= 0 } {
  set fields [split $line]
  puts $dump "wire [lindex $fields 1] [lindex $fields 2]"
}
close $report
file delete $lengths

close $dump
