# Lane-pair electrical repair and detailed placement

source [file dirname [info script]]/setup.tcl

read_timing_views
read_db $block_dir/global_place.odb
read_sdc $sdc_file
set_parasitics_estimate
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# electrical repair
estimate_parasitics -placement
repair_design

# detailed placement
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
write_db $block_dir/place.odb

# reports at the slow corner
set reports $block_dir/reports
file mkdir $reports
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/place_timing.txt
report_tns -max -digits 1 >> $reports/place_timing.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $reports/place_timing.txt
utl::redirectFileBegin $reports/place_area.txt
report_design_area
utl::redirectFileEnd
