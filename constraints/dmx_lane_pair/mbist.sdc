# Lane-pair partition, memory BIST at core speed
set timing_mode mbist
source [file join [file dirname [info script]] dmx_lane_pair.sdc]
