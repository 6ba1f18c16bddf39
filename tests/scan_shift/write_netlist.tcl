# Gate-level netlist of a placed or routed database, as the flow loads it

read_db $::env(SCAN_DATABASE)

# Tap, filler and decap cells have no signal pins and no Liberty view
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      incr signals
    }
  }
  if { $signals == 0 && [$master getName] ni $physical } {
    lappend physical [$master getName]
  }
}
puts "Left out of the netlist: $physical"

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
