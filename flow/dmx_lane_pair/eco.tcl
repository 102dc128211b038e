# Lane-pair timing ECO on the routed database

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/eco.tcl

read_timing_views
# ECO_RESUME_PASS (flow/common/eco.tcl) reads the checkpoint of that pass instead
set eco_resume [eco_resume_pass]
read_db [expr {$eco_resume > 0 ? "$block_dir/eco_pass$eco_resume.odb" : "$block_dir/route.odb"}]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_parasitics_estimate
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
# the route stage's reserve on the vertical layers (flow/dmx_lane_pair/route.tcl says why): at 25%
# the first pass's incremental route of pair-pdn-8 overflowed again (GRT-0116)
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M5 0.15

# repair margins
# Everything that eco_repair reads again comes from the margin file beside the mode files.
set sdc_file [file join [file dirname $sdc_file] repair.sdc]
read_sdc $sdc_file

set reports $block_dir/reports
file mkdir $reports
eco_repair $reports
write_db $block_dir/eco.odb
