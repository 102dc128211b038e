# Lane-pair global placement

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/scan_swap.tcl

read_timing_views
read_db $block_dir/floorplan.odb
read_sdc $sdc_file
set_parasitics_estimate
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# Every flop becomes its scan twin here, so that the placer spreads the twins' true width; the
# scan stage stitches the chains.
puts "global_place: [swap_scan_flops] flops swapped to their scan twins"

# The target density sits a little above the free area's own fill, so the north band and the
# east strip fill evenly rather than crowding the pin channels.
global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1
global_connect
report_design_area
write_db $block_dir/global_place.odb
