# Apalis-DMX top, scan shift
set timing_mode shift
source [file join [file dirname [info script]] apalis_dmx.sdc]
