# Setup at the slow corner of the routed netlist on one set of
# parasitics: clock arrival at every sink, and the worst path to every
# endpoint with its launch clock and data arrival. One session for each
# set, as signoff times one corner at a time.

set source $::env(STUDY_SOURCE)
set out $::env(STUDY_DIR)
set_thread_count 4
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111
source $::env(PROJECT_ROOT)/flow/scripts/clock_report.tcl
define_corners slow
foreach file $::env(SLOW_LIBERTY) {
  read_liberty -corner slow $file
}
read_db $::env(STUDY_ROUTED_DB)
read_spef $::env(STUDY_SPEF)
report_parasitic_annotation
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set time_unit [sta::unit_scale time]

# Clock arrival at every sink
set groups [clock_sink_groups]
set file [open $out/$source.clock.tsv w]
foreach group [lsort [dict keys $groups]] {
  foreach pin [dict get $groups $group] {
    puts $file [format "%s\t%s\t%.2f" $group [get_full_name $pin] \
      [expr { [clock_arrival $pin slow] / $time_unit }]]
  }
}
close $file
report_clock_groups slow

# Worst setup path to every endpoint, in ps
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max 1e30]
set file [open $out/$source.paths.tsv w]
puts $file "endpoint\tstartpoint\tslack\tlaunch\tarrival\tstages"
foreach end $ends {
  set points [get_property $end points]
  set first [lindex $points 0]
  set last [lindex $points end]
  puts $file [format "%s\t%s\t%.2f\t%.2f\t%.2f\t%d" \
    [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] \
    [get_property $end slack] [get_property $first arrival] [get_property $last arrival] \
    [llength $points]]
}
close $file
puts "[llength $ends] endpoints written"

# Stages of chosen paths, as a pin and its arrival
if { [info exists ::env(STUDY_PATHS)] && [file exists $::env(STUDY_PATHS)] } {
  set list [open $::env(STUDY_PATHS)]
  set file [open $out/$source.stages.tsv w]
  while { [gets $list line] >= 0 } {
    lassign [split $line "\t"] start endpoint
    # Instance names hold brackets, which a pattern must escape. A
    # register's startpoint is its output pin, which -from does not take.
    set from [get_ports -quiet $start]
    if { $from eq "" } {
      set from [get_cells [string map {[ \\[ ] \\]} [file dirname $start]]]
    }
    set to [get_ports -quiet $endpoint]
    if { $to eq "" } {
      set to [sta::find_pin $endpoint]
    }
    set end [lindex [find_timing_paths -path_delay max -from $from -to $to] 0]
    if { $end eq "" } {
      puts $file "$endpoint\tno path from $start"
      continue
    }
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set cell ""
      if { ![$pin is_top_level_port] } {
        set cell [[[$pin instance] cell] name]
      }
      puts $file [format "%s\t%s\t%s\t%s\t%.2f" $endpoint [get_full_name $pin] $cell \
        [get_property $pin direction] [get_property $point arrival]]
    }
  }
  close $list
  close $file
}

# Nets of the clock trees
if { $source eq "extracted" } {
  set file [open $out/clock_nets.txt w]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] eq "CLOCK" } {
      puts $file [$net getName]
    }
  }
  close $file
}

# Routed wires, for their length on each layer
if { [info exists ::env(STUDY_DEF)] } {
  write_def $::env(STUDY_DEF)
}
