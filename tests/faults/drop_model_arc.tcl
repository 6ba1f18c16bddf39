# deliberate test bug: the SS model loses the clock-to-output arc of sample_valid
set file build/flow/views/warp_engine_ss.lib
set channel [open $file]
set text [read $channel]
close $channel

set pin [string first {pin("sample_valid")} $text]
set start [string first "timing()" $text $pin]
if { $pin < 0 || $start < 0 } {
  error "$file: no timing group of sample_valid"
}
set depth 0
for { set index [string first "\{" $text $start] } { $index < [string length $text] } { incr index } {
  switch -- [string index $text $index] {
    "\{" { incr depth }
    "\}" {
      incr depth -1
      if { $depth == 0 } {
        break
      }
    }
  }
}
set text [string replace $text $start $index]

set channel [open $file w]
puts -nonewline $channel $text
close $channel
