# Fingerprint of a database: every instance, fill included, by name with its
# master, place and orientation, one line each in name order

read_db $::env(FINGERPRINT_DB)
set lines {}
foreach inst [[ord::get_db_block] getInsts] {
  lassign [$inst getLocation] x y
  lappend lines "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
}
set out [open $::env(FINGERPRINT_FILE) w]
foreach line [lsort $lines] {
  puts $out $line
}
close $out
puts "Fingerprint: [llength $lines] instances in $::env(FINGERPRINT_FILE)"
