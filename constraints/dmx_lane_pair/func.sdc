# Lane-pair partition, functional mode
set timing_mode func
source [file join [file dirname [info script]] dmx_lane_pair.sdc]
