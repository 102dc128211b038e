# Apalis-DMX top detailed route, from the global route and repair in groute.odb
#
# The global route and its repair (flow/apalis_dmx/groute.tcl) write their database before the
# detailed route starts, so a detailed route that is cut off restarts from there and not from the
# tree.

source [file dirname [info script]]/setup.tcl

# as in the global route: signals from M2, the clock trunks on M6 and M7
set signal_layers M2-M7
set clock_layers M6-M7
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 14}]

read_timing_views
read_physical_views
read_partition_views
read_db $top_dir/groute.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set_global_routing_layer_adjustment M6-M7 0.0

set reports $top_dir/reports
file mkdir $reports

# antennas
check_antennas -report_file $reports/route_antenna.txt

# fill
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
# The router runs passes 0 to TOP_ROUTE_PASSES - 1. The timing ECO that follows removes every
# signal wire and routes the whole top again from this stage's guides (flow/apalis_dmx/eco.tcl),
# so this route serves only the extraction that the ECO repairs on. Pass 0 gives every net its
# wire along the guides; the later passes move wires only where markers are (69,045 after pass 0
# and 28,674 after pass 1 in top-route-20, at about 27 and 30 minutes a pass on 14 threads), which
# changes little of the extracted capacitance. One pass is therefore the default. With the ECO off
# (TOP_ECO=0) the route's wires go on to sign-off, and TOP_ROUTE_PASSES=13 is then the setting
# (passes 0 to 12 took 146 minutes on 10 threads and left 562 markers in top-route-6; passes 13
# to 16 of top-route-5 took another 83 minutes for 323, and pass 17 went back to 1,043).
set droute_end_iter [expr {[info exists ::env(TOP_ROUTE_PASSES)] ? $::env(TOP_ROUTE_PASSES) - 1 : 0}]
puts "route: detailed route passes 0 to $droute_end_iter"
detailed_route -output_drc $reports/route_drc.rpt -verbose 1 -droute_end_iter $droute_end_iter
record_settings
write_db $top_dir/route.odb
