# Scan chains by location
# Chains 0 to 14 hold the core_clk flops in strips of equal count from west
# to east, chain 15 the cfg_clk flops. Each chain runs south along the west
# half of its strip and back north along the east half, so that both ends
# lie near the scan pins on the north edge. SDFH has only QN, so every stage
# inverts the shifted data.

set block [ord::get_db_block]
set core_chains 15
set cfg_chain 15

proc is_scan_flop { inst } {
  return [string match SDFH* [[$inst getMaster] getName]]
}
proc is_repeater { inst } {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Clock domain of every scan flop, traced from the clock ports through clock
# gates and repeaters
set domain [dict create]
foreach clock {core_clk cfg_clk} {
  set nets [list [[$block findBTerm $clock] getNet]]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] != "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_scan_flop $inst] } {
        if { [[$iterm getMTerm] getName] != "CLK" } {
          error "$clock reaches [$inst getName] on [[$iterm getMTerm] getName]"
        }
        dict set domain [$inst getName] $clock
      } elseif { [string match ICG* [[$inst getMaster] getName]] } {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif { [is_repeater $inst] } {
        lappend nets [output_net $inst]
      }
    }
  }
}

# First stages of synchronizers: flops whose D comes, through repeaters
# only, from a flop of the other clock. A chain must not end on one.
proc driver_flop { net } {
  while { $net != "NULL" } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] == "OUTPUT" } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      return NULL
    }
    if { [is_scan_flop $driver] } {
      return $driver
    }
    if { ![is_repeater $driver] } {
      return NULL
    }
    set input NULL
    foreach iterm [$driver getITerms] {
      if { [$iterm getIoType] == "INPUT" } {
        set input $iterm
      }
    }
    set net [$input getNet]
  }
  return NULL
}

set flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if { ![is_scan_flop $inst] } {
    continue
  }
  set name [$inst getName]
  if { ![dict exists $domain $name] } {
    error "no clock reaches $name"
  }
  set source [driver_flop [[$inst findITerm D] getNet]]
  if { $source != "NULL" && [dict get $domain [$source getName]] != [dict get $domain $name] } {
    lappend first_stages $name
  } elseif { [string match *_sync.stage1* $name] } {
    # A synchronizer wrapper's first stage. The core's copy of the
    # configuration reset takes the port cfg_rst_n through the core reset's
    # gate, so no flop drives it and the wrapper's name marks it.
    lappend first_stages $name
  }
  set box [$inst getBBox]
  lappend flops [list $inst [dict get $domain $name] \
    [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
if { [llength [lsearch -all $first_stages *u_csr_core_side.u_config_sync.stage1*]] != 1 } {
  error "the first stage of the configuration reset's synchronizer wrapper is not found once"
}
puts "Scan: [llength $flops] flops, [llength $first_stages] synchronizer first stages"

# South along the west half, north along the east half
proc chain_order { members } {
  set members [lsort -integer -index 2 $members]
  set half [expr { [llength $members] / 2 }]
  set west [lsort -integer -decreasing -index 3 [lrange $members 0 [expr { $half - 1 }]]]
  set east [lsort -integer -index 3 [lrange $members $half end]]
  return [concat $west $east]
}

set core_flops [lsort -integer -index 2 [lsearch -all -inline -index 1 $flops core_clk]]
set cfg_flops [lsearch -all -inline -index 1 $flops cfg_clk]
set chains [dict create]
set count [llength $core_flops]
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set first [expr { $chain * $count / $core_chains }]
  set last [expr { ($chain + 1) * $count / $core_chains - 1 }]
  dict set chains $chain [chain_order [lrange $core_flops $first $last]]
}
dict set chains $cfg_chain [chain_order $cfg_flops]

# Stitch
proc net_of { iterm name } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

dict for { chain members } $chains {
  if { [llength $members] == 0 } {
    error "scan chain $chain is empty"
  }

  # A synchronizer's first stage moves away from the end of the chain
  set index [expr { [llength $members] - 1 }]
  while { $index >= 0 && [[lindex $members $index 0] getName] in $first_stages } {
    incr index -1
  }
  if { $index < 0 } {
    error "scan chain $chain holds only synchronizer first stages"
  }
  set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach entry $members {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $net
    set net [net_of [$inst findITerm QN] "[$inst getName]_scan"]
  }

  # scan_out leaves its tie cell for the last flop's QN
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if { $tie_net != "NULL" } {
    foreach iterm [$tie_net getITerms] {
      set tie [$iterm getInst]
      if { [regexp {^TIE} [[$tie getMaster] getName]] && [llength [$tie_net getITerms]] == 1 } {
        odb::dbInst_destroy $tie
      }
    }
    if { [llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0 } {
      odb::dbNet_destroy $tie_net
    }
  }
  puts [format "  chain %2d  %-8s %4d flops, ends on %s" $chain \
    [lindex $members 0 1] [llength $members] [[lindex $members end 0] getName]]
}
