# Apalis-DMX top settings

source [file dirname [info script]]/../common/openroad.tcl
set_thread_count 4

set design apalis_dmx
set top_dir $::env(TOP_DIR)
set partition_dir $::env(PARTITION_DIR)
set sdc_file $::env(SDC_FILE)

# partition views
set partition_master dmx_lane_pair
set partition_lef $partition_dir/dmx_lane_pair.lef

# routing
set signal_layers M1-M7
set clock_layers M4-M7
set layer_adjustment 0.25

proc read_partition_views {} {
  global partition_lef partition_dir
  read_lef $partition_lef
  foreach corner {slow fast} {
    set liberty $partition_dir/dmx_lane_pair_$corner.lib
    if {[file exists $liberty]} {
      read_liberty -corner $corner $liberty
    }
  }
}

# The settings that check_floorplan.py holds to the plan are kept in the database.
proc record_settings {} {
  global signal_layers
  set block [ord::get_db_block]
  odb::dbStringProperty_create $block routing_layers [string map {- " "} $signal_layers]
}
