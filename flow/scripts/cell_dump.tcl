# Outline, cells and nets of a database for the unit picture

read_db $::env(CELL_DUMP_DB)
set block [ord::get_db_block]
set dump [open $::env(CELL_DUMP_FILE) w]

set die [$block getDieArea]
puts $dump "die die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Cells, spares and SRAMs, numbered in the order written
# Taps, fillers and decaps are left out.
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {CORE_SPACER CORE_WELLTAP} } {
    continue
  }
  set number($inst) $count
  incr count
  set box [$inst getBBox]
  if { [$master isBlock] } {
    set kind macro
  } elseif { [string match spare_* [$inst getName]] } {
    set kind spare
  } else {
    set kind cell
  }
  puts $dump "$kind [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Nets as driver and loads, by cell number
# A net that reaches a clock pin is a clock net. The SRAM abstract gives
# its clk pin no clock use, so that pin is matched by name.
set nets 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set driver -
  set loads {}
  set kind signal
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![info exists number($inst)] } {
      continue
    }
    set mterm [$iterm getMTerm]
    if { [$iterm getIoType] eq "OUTPUT" } {
      set driver $number($inst)
      continue
    }
    lappend loads $number($inst)
    if { [$mterm getSigType] eq "CLOCK" || ([[$inst getMaster] isBlock] && [$mterm getName] eq "clk") } {
      set kind clock
    }
  }
  if { $driver ne "-" && [llength $loads] > 0 } {
    puts $dump "net $kind $driver $loads"
    incr nets
  }
}
close $dump
puts "Cell dump: $count cells and SRAMs, $nets nets in $::env(CELL_DUMP_FILE)"
