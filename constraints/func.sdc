# Warp engine, functional mode at 1.0 GHz (times in ps)
set core_period 1000

# The cluster's reset synchronizer drives core_rst_n early in the cycle.
set core_reset_delay 300

source [file join [file dirname [info script]] functional.sdc]
