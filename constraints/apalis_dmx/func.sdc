# Apalis-DMX top, functional mode
set timing_mode func
source [file join [file dirname [info script]] apalis_dmx.sdc]
