# Wire values of the global-route estimate

# Clock nets, and signal nets under ROUTE_LONG_NET_CAP
# Global route counts the clock nets about a quarter longer than the
# detailed route draws them (short nets up to 39%), and the root nets'
# double spacing lowers their coupling, so with the platform's values the
# clock nets carried 23% too much capacitance and the registers' clock came
# 21 ps later than on extraction (run 022). These values are fitted to run
# 022's extracted clock nets on their global-route lengths. Short signal
# nets carry the same excess length, and on run 027's layout these values
# read those under 2 fF at 0.895 of their extracted capacitance.
proc clock_wire_values {} {
  set_layer_rc -layer M2 -resistance 0.03548 -capacitance 0.14019
  set_layer_rc -layer M3 -resistance 0.02632 -capacitance 0.14665
  set_layer_rc -layer M4 -resistance 0.01678 -capacitance 0.14246
  set_layer_rc -layer M5 -resistance 0.01500 -capacitance 0.13007
  set_layer_rc -layer M6 -resistance 0.01160 -capacitance 0.18044
  set_layer_rc -layer M7 -resistance 0.01655 -capacitance 0.25262
}

# Longer signal nets
# Signal nets sit among other signal wires at the layers' own spacing, so
# they carry more capacitance per um than the clock values give: on run
# 027's layout the clock values read signal nets over 10 um 15% to 18%
# low, and register-to-register data 29.1 ps fast. These values are fitted
# to run 027's extracted signal nets over 10 um on their global-route
# lengths (scripts/rc_study.sh), and read its signal nets of 2 fF and more
# at 0.96 to 1.0 of their extracted capacitance.
proc signal_wire_values {} {
  set_layer_rc -layer M2 -resistance 0.03006 -capacitance 0.1806
  set_layer_rc -layer M3 -resistance 0.03176 -capacitance 0.1752
  set_layer_rc -layer M4 -resistance 0.01780 -capacitance 0.2094
  set_layer_rc -layer M5 -resistance 0.01738 -capacitance 0.1896
  set_layer_rc -layer M6 -resistance 0.01137 -capacitance 0.1891
  set_layer_rc -layer M7 -resistance 0.01068 -capacitance 0.2194
}

# The clock values' SPEF of every net, with each signal net whose
# capacitance there is at least a bound taken from the signal values' SPEF
# instead, written to out. read_spef leaves the nets that its file does not
# name without wires, so the file names every net. Names are compared as
# the files write them. Returns the number of nets taken.
proc class_spef { clock_spef signal_spef clock_nets bound out } {
  set reference [dict create]
  set file [open $clock_spef]
  while { [gets $file line] >= 0 } {
    if { [string match {\*D_NET *} $line] } {
      set fields [split $line " "]
      dict set reference [lindex $fields 1] [lindex $fields 2]
    }
  }
  close $file
  if { [dict size $reference] == 0 } {
    error "$clock_spef holds no net"
  }

  # The long signal nets' records in the signal values' SPEF
  set long [dict create]
  set file [open $signal_spef]
  set name ""
  while { [gets $file line] >= 0 } {
    if { [string match {\*D_NET *} $line] } {
      set name [lindex [split $line " "] 1]
      if { ![dict exists $reference $name] } {
        error "net $name of $signal_spef is not in $clock_spef"
      }
      if { [dict exists $clock_nets $name] || [dict get $reference $name] < $bound } {
        set name ""
        continue
      }
      set lines {}
    }
    if { $name ne "" } {
      lappend lines $line
      if { [string match {\*END*} $line] } {
        dict set long $name [join $lines "\n"]
        set name ""
      }
    }
  }
  close $file

  set input [open $clock_spef]
  set output [open $out w]
  set skip 0
  while { [gets $input line] >= 0 } {
    if { [string match {\*D_NET *} $line] } {
      set name [lindex [split $line " "] 1]
      if { [dict exists $long $name] } {
        puts $output [dict get $long $name]
        set skip 1
        continue
      }
    }
    if { $skip } {
      if { [string match {\*END*} $line] } {
        set skip 0
      }
      continue
    }
    puts $output $line
  }
  close $input
  close $output
  return [dict size $long]
}

# Global-route estimate
# Every net is estimated with the clock values, and then the signal nets
# of ROUTE_LONG_NET_CAP fF and more take the signal values' estimate. The
# clock values stay set, so a net that a repair changes is estimated
# again with them until the next call. On run 027's global route this
# estimate (scripts/rc_study.sh) read the registers' mean insertion 0.3 ps
# from extraction, and register-to-register setup 4.8 ps from it on the
# mean of the worst 50 endpoints (worst -17.6 against -22.2 ps), against
# 30.1 ps with the clock values alone (worst +15.1).
# With ROUTE_LONG_NET_CAP empty every net takes the clock values.
proc estimate_route_parasitics { { spef_prefix "" } } {
  if { $::env(ROUTE_LONG_NET_CAP) eq "" } {
    clock_wire_values
    if { $spef_prefix eq "" } {
      estimate_parasitics -global_routing
    } else {
      estimate_parasitics -global_routing -spef_file $spef_prefix.spef
    }
    puts "Global-route estimate: every net at the clock values"
    return
  }
  set dir $::env(RESULTS_DIR)/route_estimate
  file mkdir $dir
  set clock_nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] eq "CLOCK" } {
      dict set clock_nets [$net getName] 1
    }
  }
  signal_wire_values
  estimate_parasitics -global_routing -spef_file $dir/signal.spef
  clock_wire_values
  estimate_parasitics -global_routing -spef_file $dir/clock.spef
  # Both corners get the same wire values
  set count [class_spef $dir/clock_slow.spef $dir/signal_slow.spef $clock_nets \
    $::env(ROUTE_LONG_NET_CAP) $dir/route.spef]
  foreach corner {slow fast} {
    read_spef -corner $corner $dir/route.spef
  }
  puts "Global-route estimate: $count signal nets of $::env(ROUTE_LONG_NET_CAP) fF and more at the signal values"
  if { $spef_prefix ne "" } {
    foreach corner {slow fast} {
      file copy -force $dir/route.spef ${spef_prefix}_$corner.spef
    }
  }
}

clock_wire_values
