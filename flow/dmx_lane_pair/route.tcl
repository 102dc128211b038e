# Lane-pair global and detailed route on M2 to M5

source [file dirname [info script]]/setup.tcl

read_timing_views
read_db $block_dir/cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_parasitics_estimate
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
# The vertical layers keep 15% in reserve here rather than 25%. With the core sized for the final
# stage and the scan twins placed from the start (pair-pdn-8), the global route ended at 78
# overflowing edges after 50 extra iterations (GRT-0116), all of them in one cluster where lane 1's
# pin channel meets the street (x 65 to 90 um, y 35 to 45 um), 56 of them vertical, with M3 at 45%
# and M5 at 13% use over the partition. The placement stages keep 25%.
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M5 0.15

set reports $block_dir/reports
file mkdir $reports

# global route
file delete -force $reports/route_congestion.rpt
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/route_groute_timing.txt
report_tns -max -digits 1 >> $reports/route_groute_timing.txt
report_worst_slack -min -digits 1 >> $reports/route_groute_timing.txt
report_tns -min -digits 1 >> $reports/route_groute_timing.txt
puts "route: global route [exec cat $reports/route_groute_timing.txt | tr "\n" " "]"

# repair on routed parasitics
# The placement estimate misses the detours around the macro columns, so slew and setup are
# repaired once more with the global routes. Hold is repaired on the placement estimate, because
# the router's own incremental update stopped during hold repair here (GRT-0228, an edge usage of
# 65534). The repaired placement is then routed again from scratch.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100
estimate_parasitics -placement
repair_timing -hold -hold_margin 10
detailed_placement
file delete -force $reports/route_congestion.rpt
global_route -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/route_repair_timing.txt
report_tns -max -digits 1 >> $reports/route_repair_timing.txt
report_worst_slack -min -digits 1 >> $reports/route_repair_timing.txt
report_tns -min -digits 1 >> $reports/route_repair_timing.txt
puts "route: after repair [exec cat $reports/route_repair_timing.txt | tr "\n" " "]"

# antennas
# The kit's technology LEF has no antenna rules, so this only records that nothing is found.
check_antennas -report_file $reports/route_antenna.txt

# fill
# Fill goes in ahead of detailed routing, so the router sees every cell. Taps stay as placed.
# Each Vt flavour in the rows needs fill of its own implant.
set fillers {}
foreach vt $vt_flavours {
  foreach cell $fill_cells {
    lappend fillers [regsub {_L$} $cell _$vt]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# detailed route
# The layers are those of set_routing_layers above (M2 to M5, with M1 for pin access only).
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
write_db $block_dir/route.odb
