# Verdict of one item of a project check, counted in ::failures

set failures 0
proc judge { ok item detail } {
  global failures
  if { $ok } {
    puts "PASS  $item: $detail"
  } else {
    puts "FAIL  $item: $detail"
    incr failures
  }
}
