# Apalis-DMX top, memory BIST at core speed
set timing_mode mbist
source [file join [file dirname [info script]] apalis_dmx.sdc]
