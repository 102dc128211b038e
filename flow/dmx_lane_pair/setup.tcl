# Lane-pair partition settings

source [file dirname [info script]]/../common/openroad.tcl

set design dmx_lane_pair
set block_dir $::env(BLOCK_DIR)
set sdc_file $::env(SDC_FILE)

# floorplan
set core_margin 0.54
set macro_master fakeram_256x64
set pin_channel 16.0
set lane_gap 2.0
set macro_street 12.0
set macro_halo 2.0
set tap_distance 25

# routing
set signal_layers M2-M5
set clock_layers M4-M5
set layer_adjustment 0.25
