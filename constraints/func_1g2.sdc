# Warp engine, functional mode of the 1.2 GHz grade (times in ps)
set core_period 833

# One synchronizer flop of the cluster drives core_rst_n, about 140 ps of
# clock-to-output and wire at SS.
set core_reset_delay 200

source [file join [file dirname [info script]] functional.sdc]
