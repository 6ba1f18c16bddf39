# Delivered netlist, parasitics and constraints in a plain OpenSTA session,
# against the signoff run's worst slacks of one functional mode

source [file dirname [info script]]/judge.tcl
set corner $::env(SDC_CORNER)
set design $::env(DESIGN_NAME)
set views $::env(VIEW_DIR)
set mode $::env(SDC_MODE)
set corner_tag [dict get {slow SS fast FF} $corner]
set tag [string tolower $corner_tag]
if { $mode ne "func" } {
  set tag ${mode}_$tag
}

# Kit libraries of the corner and the hand-off files, nothing else
# The kit's cell libraries give hundreds of warnings 1111 and 1212 (arc
# types that differ between corners, timing groups on output pins).
suppress_msg 1111 1212
foreach file $::env([dict get {slow SLOW_LIBERTY fast FAST_LIBERTY} $corner]) {
  read_liberty $file
}
read_verilog $views/$design.v
link_design $design
read_spef $views/$design.spef
read_sdc $views/${design}_$tag.sdc
report_parasitic_annotation
report_checks -path_delay max -format end -digits 3
report_checks -path_delay min -format end -digits 3

# Signoff's figures in ns, as its report gives them
set channel [open $::env(SIGNOFF_REPORT)]
set report [read $channel]
close $channel
foreach check {setup hold} min_max {max min} {
  set figure ${check}_slack_${mode}_${corner_tag}_ns
  set matches [regexp -all -inline "\"$figure\"\\s*:\\s*(\[-+0-9.eE\]+)" $report]
  set values [lsort -unique [lmap {match value} $matches { set value }]]
  if { [llength $values] != 1 } {
    judge 0 "$tag $check slack" "$figure has [llength $values] values in $::env(SIGNOFF_REPORT)"
    continue
  }
  set signoff [expr { [lindex $values 0] * 1000.0 }]
  set slack [expr { [sta::worst_slack_cmd $min_max] * 1e12 }]
  judge [expr { abs($slack - $signoff) <= 1.0 }] "$tag $check slack" \
    [format "%.3f ps here, %.3f ps in signoff's report, %+.3f ps apart" $slack $signoff \
      [expr { $slack - $signoff }]]
}

if { $failures > 0 } {
  error "$failures checks of the delivered constraints failed"
}
