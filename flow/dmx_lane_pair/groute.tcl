# Lane-pair global route on M2 to M5

source [file dirname [info script]]/setup.tcl

read_timing_views
read_db $block_dir/place.odb
read_sdc $sdc_file
set_parasitics_estimate
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

set reports $block_dir/reports
file mkdir $reports
# The route is kept even when it overflows, so that the map shows where; the stage then fails.
file delete -force $reports/groute_congestion.rpt
global_route -congestion_report_file $reports/groute_congestion.rpt -allow_congestion -verbose
write_db $block_dir/groute.odb
set block [ord::get_db_block]

# timing on routed estimates
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/groute_timing.txt
report_tns -max -digits 1 >> $reports/groute_timing.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $reports/groute_timing.txt

# pictures
# Written only when the session has a GUI (the make target runs it offscreen).
if {[gui::enabled]} {
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  save_image -area $area -width 1000 $::env(IMAGE_DIR)/dmx_lane_pair_place.png
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -area $area -width 1000 $::env(IMAGE_DIR)/dmx_lane_pair_congestion.png
}

if {[file exists $reports/groute_congestion.rpt]} {
  puts "groute: overflow, see $reports/groute_congestion.rpt"
  exit 1
}
exit
