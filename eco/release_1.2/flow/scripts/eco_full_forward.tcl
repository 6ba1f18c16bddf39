# Release 1.2: full forward weight, wired from spares on release 1.1's final database

read_db $::env(ECO_START)
set block [ord::get_db_block]
set objects $::env(ECO_LAYOUT_DIR)/objects
file mkdir $objects

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    error "no instance $name"
  }
  return $inst
}

proc find_iterm { inst_name pin_name } {
  set iterm [[find_inst $inst_name] findITerm $pin_name]
  if { $iterm eq "NULL" } {
    error "no pin $inst_name/$pin_name"
  }
  return $iterm
}

# Nets of release 1.1
# Each is named with the pin that drives it, and the script stops if the
# start database drives it otherwise.
set base_nets {
  control_write          _06546_                                     _27230_ Y
  control_write_n        _06545_                                     _27229_ Y
  command_low_3_n        _02601_                                     {u_csr_core_side.command_low\[3\]$_DFF_P_} QN
  core_reset_n           net5590                                     load_slew5608 Y
  address_013            _06543_                                     _27227_ Y
  address_2              _06539_                                     _27223_ Y
  read_value_3           _03464_                                     _27519_ Y
  weight_0               {u_filter_datapath.sum_weight\[0\]}         _21470_ Y
  weight_1               {u_filter_datapath.sum_weight\[1\]}         _21469_ Y
  weight_0_n             _01634_                                     {u_filter_datapath.sum_weight\[0\]$_DFF_P_} QN
  weight_1_n             _01633_                                     {u_filter_datapath.sum_weight\[1\]$_DFF_P_} QN
  weight_2_n             _01632_                                     {u_filter_datapath.sum_weight\[2\]$_DFF_P_} QN
  weight_3_n             _01631_                                     {u_filter_datapath.sum_weight\[3\]$_DFF_P_} QN
  weight_4_n             _01630_                                     {u_filter_datapath.sum_weight\[4\]$_DFF_P_} QN
  weight_5_n             _01629_                                     {u_filter_datapath.sum_weight\[5\]$_DFF_P_} QN
  weight_6_n             _01628_                                     {u_filter_datapath.sum_weight\[6\]$_DFF_P_} QN
  weight_7_n             _03343_                                     {u_filter_datapath.sum_weight\[7\]$_DFF_P_} QN
  full_forward_n         spare_g08_dff_0_scan                        spare_g08_dff_0 QN
  tie_high_g08           spare_g08_high                              spare_g08_tiehi H
  tie_high_g14           spare_g14_high                              spare_g14_tiehi H
}
set nets [dict create]
foreach { role name driver_inst driver_pin } $base_nets {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    error "no net $name ($role)"
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || [[$driver getInst] getName] ne $driver_inst
       || [[$driver getMTerm] getName] ne $driver_pin } {
    error "net $name ($role) is not driven by $driver_inst/$driver_pin"
  }
  dict set nets $role $net
}

# New nets
foreach role {
  full_forward_mux full_forward_next full_forward full_forward_east
  control_address read_data_3
  weight_23 weight_45 weight_67 weight_2345_n weight_67_full_n full_weight
  digit_0_neg digit_0_one
} {
  dict set nets $role [odb::dbNet_create $block eco_$role]
}

# Connections
# Spare pins not listed keep their tie: OAI21 and OAI22 with the B inputs
# high act as NOR2, AO22 with the B inputs low as AND2.
set patch {
  register {
    spare_g08_aoi22_0 A1 control_write
    spare_g08_aoi22_0 A2 command_low_3_n
    spare_g08_aoi22_0 B1 control_write_n
    spare_g08_aoi22_0 B2 full_forward_n
    spare_g08_aoi22_0 Y  full_forward_mux
    spare_g08_ao22_0  A1 core_reset_n
    spare_g08_ao22_0  A2 full_forward_mux
    spare_g08_ao22_0  Y  full_forward_next
    spare_g08_dff_0   D  full_forward_next
    spare_g08_inv_0   A  full_forward_n
    spare_g08_inv_0   Y  full_forward
    spare_g11_buf_0   A  full_forward
    spare_g11_buf_0   Y  full_forward_east
  }
  read_back {
    spare_g08_nor2_0  A  address_013
    spare_g08_nor2_0  B  address_2
    spare_g08_nor2_0  Y  control_address
    spare_g08_ao22_1  A1 control_address
    spare_g08_ao22_1  A2 full_forward
    spare_g08_ao22_1  B1 read_value_3
    spare_g08_ao22_1  B2 tie_high_g08
    spare_g08_ao22_1  Y  read_data_3
    {u_csr_core_side.read_data\[3\]$_SDFF_PN0_} D read_data_3
  }
  mask {
    spare_g14_nor2_0  A  weight_2_n
    spare_g14_nor2_0  B  weight_3_n
    spare_g14_nor2_0  Y  weight_23
    spare_g14_nor2_1  A  weight_4_n
    spare_g14_nor2_1  B  weight_5_n
    spare_g14_nor2_1  Y  weight_45
    spare_g14_oai21_0 A1 weight_6_n
    spare_g14_oai21_0 A2 weight_7_n
    spare_g14_oai21_0 Y  weight_67
    spare_g14_nand2_0 A  weight_23
    spare_g14_nand2_0 B  weight_45
    spare_g14_nand2_0 Y  weight_2345_n
    spare_g14_nand2_1 A  weight_67
    spare_g14_nand2_1 B  full_forward_east
    spare_g14_nand2_1 Y  weight_67_full_n
    spare_g14_oai22_0 A1 weight_2345_n
    spare_g14_oai22_0 A2 weight_67_full_n
    spare_g14_oai22_0 Y  full_weight
    spare_g14_aoi21_0 A1 full_weight
    spare_g14_aoi21_0 A2 weight_0
    spare_g14_aoi21_0 B  weight_1_n
    spare_g14_aoi21_0 Y  digit_0_neg
    spare_g14_aoi22_0 A1 full_weight
    spare_g14_aoi22_0 A2 weight_1
    spare_g14_aoi22_0 B1 weight_0_n
    spare_g14_aoi22_0 B2 tie_high_g14
    spare_g14_aoi22_0 Y  digit_0_one
    {u_filter_datapath.u_blend.neg_reg\[0\]$_DFF_P_} D digit_0_neg
    {u_filter_datapath.u_blend.one_reg\[0\]$_DFF_P_} D digit_0_one
  }
}

# Start state
# Every instance's master, place, orientation and connections, to hold
# the edit to the pins above.
proc snapshot { block } {
  set state [dict create]
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName] [expr { $net eq "NULL" ? "" : [$net getName] }]
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus] $pins]
  }
  return $state
}
set start_state [snapshot $block]

# Spares in use must be free: inputs on their group's tie nets, outputs
# open, and the flop's D on the low tie.
set used [dict create]
foreach { part connections } $patch {
  foreach { inst_name pin_name role } $connections {
    if { [string match spare_* $inst_name] } {
      dict lappend used $inst_name $part
    }
  }
}
dict for { inst_name parts } $used {
  set inst [find_inst $inst_name]
  regexp {^spare_(g[0-9]+)_} $inst_name -> group
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ne "SIGNAL" } {
      continue
    }
    set net [$iterm getNet]
    set pin_name [[$iterm getMTerm] getName]
    if { [$iterm isOutputSignal] } {
      if { [$inst getMaster] ne "NULL" && ![[$inst getMaster] isSequential]
           && $net ne "NULL" } {
        error "spare $inst_name is in use: $pin_name drives [$net getName]"
      }
    } elseif { $pin_name ni {SI SE CLK}
               && ($net eq "NULL" || [$net getName] ni [list spare_${group}_low spare_${group}_high]) } {
      error "spare $inst_name is in use: $pin_name is on [expr { $net eq "NULL" ? "no net" : [$net getName] }]"
    }
  }
}

# Edit
# The dont_touch of the spares and their tie nets is lifted for the edit
# only. Every net whose pins change loses its wire and is routed again.
set changed [dict create]
foreach net [$block getNets] {
  if { [string match spare_g*_low [$net getName]] || [string match spare_g*_high [$net getName]] } {
    dict set tie_touch [$net getName] [$net isDoNotTouch]
    $net setDoNotTouch 0
  }
}
dict for { inst_name parts } $used {
  dict set inst_touch $inst_name [[find_inst $inst_name] isDoNotTouch]
  [find_inst $inst_name] setDoNotTouch 0
}
set allowed [dict create]
foreach { part connections } $patch {
  foreach { inst_name pin_name role } $connections {
    set iterm [find_iterm $inst_name $pin_name]
    set old [$iterm getNet]
    if { $old ne "NULL" } {
      dict set changed [$old getName] 1
      $iterm disconnect
    }
    set net [dict get $nets $role]
    $iterm connect $net
    dict set changed [$net getName] 1
    dict set allowed "$inst_name $pin_name" 1
  }
}
dict for { inst_name touch } $inst_touch {
  [find_inst $inst_name] setDoNotTouch $touch
}
dict for { name touch } $tie_touch {
  [$block findNet $name] setDoNotTouch $touch
}

# Edit check
# Nothing is added, removed, moved, resized or turned, and only the pins
# of the patch changed their nets.
set end_state [snapshot $block]
if { [dict size $end_state] != [dict size $start_state] } {
  error "instance count changed from [dict size $start_state] to [dict size $end_state]"
}
set pin_changes 0
dict for { name before } $start_state {
  if { ![dict exists $end_state $name] } {
    error "instance $name was removed"
  }
  set after [dict get $end_state $name]
  if { [lrange $before 0 3] ne [lrange $after 0 3] } {
    error "instance $name changed: $before -> $after"
  }
  foreach { pin_name net_name } [lindex $before 4] { pin_after net_after } [lindex $after 4] {
    if { $net_name ne $net_after } {
      if { ![dict exists $allowed "$name $pin_name"] } {
        error "pin $name/$pin_name moved from $net_name to $net_after outside the patch"
      }
      incr pin_changes
    }
  }
}
puts "Edit check: [dict size $end_state] instances unchanged in master, place and orientation, $pin_changes pins reconnected"

# Dead nets
# A net left with a driver and no load, or with no pins, is reported, since
# the patch cuts no existing load without giving it a new one.
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { $loads == 0 } {
    error "net $name has no load after the edit"
  }
}

# Changed nets lose their wires
foreach name [dict keys $changed] {
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
set list_file [open $objects/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $list_file $name
  puts "Changed net: $name, [llength [[$block findNet $name] getITerms]] pins"
}
close $list_file

set spare_file [open $objects/used_spares.txt w]
dict for { inst_name parts } $used {
  set inst [find_inst $inst_name]
  puts $spare_file "$inst_name [[$inst getMaster] getName] full_forward [join [lsort -unique $parts] {, }]"
  puts "Spare used: $inst_name [[$inst getMaster] getName] ([join [lsort -unique $parts] {, }])"
}
close $spare_file
puts "Spares used: [dict size $used]"

write_db $objects/patched.odb
write_def $objects/patched.def
