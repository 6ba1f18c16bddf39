# Worst slack and total negative slack of each corner, in ps

proc report_corner_timing { title } {
  set unit [sta::unit_scale time]
  puts "$title"
  puts [format "  %-6s %10s %12s %10s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "  %-6s %10.1f %12.1f %10.1f %12.1f" $corner \
      [expr { [sta::worst_slack_scene $scene max] / $unit }] \
      [expr { [sta::total_negative_slack_scene_cmd $scene max] / $unit }] \
      [expr { [sta::worst_slack_scene $scene min] / $unit }] \
      [expr { [sta::total_negative_slack_scene_cmd $scene min] / $unit }]]
  }
}
