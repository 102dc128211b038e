# Lane-pair partition, scan shift
set timing_mode shift
source [file join [file dirname [info script]] dmx_lane_pair.sdc]
