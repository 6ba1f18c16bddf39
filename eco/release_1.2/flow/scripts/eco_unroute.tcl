# Held nets that a marker names join the changed nets and lose their wires

set objects $::env(ECO_LAYOUT_DIR)/objects
set round $::env(ECO_ROUTE_ROUND)
read_db $objects/patched.odb
set block [ord::get_db_block]

set channel [open $objects/route_neighbours_$round.txt]
set neighbours [split [string trim [read $channel]] "\n"]
close $channel
set channel [open $objects/changed_nets.txt a]
foreach name $neighbours {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    error "no net $name"
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  puts $channel $name
  puts "Routed again: $name, [llength [$net getITerms]] pins"
}
close $channel

write_db $objects/patched.odb
write_def $objects/patched.def
