# Apalis-DMX top placement: port buffers, global placement, repair and legalization

source [file dirname [info script]]/setup.tcl

read_timing_views
read_physical_views
read_partition_views
read_db $top_dir/floorplan.odb
read_sdc $sdc_file
set_parasitics_estimate
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# port buffers
buffer_ports -buffer_cell $buffer_cell

# global placement
# Timing-driven placement needs the partition's Liberty views; before they exist the placer
# works on wire length alone.
if {[file exists $partition_dir/dmx_lane_pair_slow.lib]} {
  global_placement -timing_driven -routability_driven -density 0.55 -pad_left 1 -pad_right 1
} else {
  global_placement -routability_driven -density 0.55 -pad_left 1 -pad_right 1
}

# electrical repair
estimate_parasitics -placement
repair_design

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
record_settings
write_db $top_dir/place.odb

# reports at the slow corner
set reports $top_dir/reports
file mkdir $reports
estimate_parasitics -placement
tee -file $reports/place_timing.txt {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
}
tee -file $reports/place_area.txt {
  report_design_area
}
