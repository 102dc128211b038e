# Apalis-DMX top global route and its repair on M2 to M7, written as groute.odb for the detailed route

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/repair.tcl
source [file dirname [info script]]/keep_in_core.tcl
source [file dirname [info script]]/keep_in_region.tcl

# Signals route from M2, as in the partition, and M1 carries only the cells' pins.
set signal_layers M2-M7
# The route takes 14 threads from top-route-12 on (10 before), or FLOW_THREADS when it shares the
# machine.
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 14}]

# Trunk nets from the west pin and to the partitions' clock drivers cross the partitions, where
# only M6 and M7 are free, and those two layers are nearly empty.
set clock_layers M6-M7

read_timing_views
read_physical_views
read_partition_views
read_db $top_dir/cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_parasitics_estimate
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
# M6 and M7 carry every wire that crosses a partition and are about 20% used over the die. The top's
# M8 straps land on each partition's M5 straps through M6 and M7 via stacks, so every tenth um of
# height over a partition has no M6 track. With a reserve of 15% on top of that, the global route
# of top-cts-9 overflowed there (1,633 M6 edges after three extra iterations) and did not
# converge in 50; with none it finished clean in 4 minutes (top-groute-9a).
set_global_routing_layer_adjustment M6-M7 0.0

set reports $top_dir/reports
file mkdir $reports

# global route
file delete -force $reports/route_congestion.rpt
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
utl::redirectFileBegin $reports/route_groute_timing.txt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
utl::redirectFileEnd
puts "route: global route [exec cat $reports/route_groute_timing.txt | tr "\n" " "]"
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports/route_groute_hold.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports/route_groute_setup.txt

# repair at global route
# As at the tree stage, setup repair is bounded and repair_design is left out (on these
# parasitics it had not finished a first pass after 10 and 18 minutes). Shift hold comes last, as
# the functional SDC is not read again.
global_route -start_incremental
repair_timing -setup -repair_tns 0 -max_passes 20
repair_timing -hold -hold_margin 10
utl::redirectFileBegin $reports/route_repair_timing.txt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
utl::redirectFileEnd
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports/route_repair_hold.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports/route_repair_setup.txt
# The hold false paths between hclk and clk are taken out, as in the tree stage.
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -hold -from [get_clocks hclk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks hclk]
# and the scan inputs' false path of func and mbist, so that their shift hold is repaired
unset_path_exceptions -from [get_ports {scan_in[*]}]
read_sdc [file join [file dirname $sdc_file] shift.sdc]
repair_timing -hold -hold_margin 10
report_worst_slack -min -digits 1 > $reports/route_repair_shift_hold.txt
keep_in_core
join_spine_region
keep_in_region
legalize
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt

# clock trunk layers
# The first global route keeps the trunk nets to the partitions' clock drivers on M6 and M7, but
# after the repair's incremental route, top-route-11 had the net to u_pair_2's and u_pair_3's
# drivers and the ODU registers' delay chain on M4 and M5, 240 um each through the north margin
# over u_pair_2 and back: 237 ps of wire at SS, which left u_pair_3's lane inputs 128 ps short of
# hold at FF and the ODU registers 155 ps late (top-signoff-4). A fresh global route of the
# repaired netlist puts them back, so it runs whenever a trunk net has more than 10 um of guides
# below M6.
proc low_trunk_guides {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set low {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} {
      continue
    }
    # Guides in a gcell that holds one of the net's pins are its pin access, and are not counted.
    set pins {}
    foreach iterm [$net getITerms] {
      set pin_box [$iterm getBBox]
      lappend pins [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    }
    set length 0
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] >= 6} {
        continue
      }
      set box [$guide getBox]
      set access 0
      foreach pin $pins {
        lassign $pin x y
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set access 1
          break
        }
      }
      if {!$access} {
        set length [expr {$length + max([$box dx], [$box dy])}]
      }
    }
    if {$length > 10 * $dbu} {
      lappend low [format "%s %.0f um" [$net getName] [expr {$length / double($dbu)}]]
    }
  }
  return $low
}
set low_trunks [low_trunk_guides]
puts "route: trunk nets with guides below M6 after the repair: [llength $low_trunks] ([join $low_trunks {, }])"
if {[llength $low_trunks] > 0} {
  global_route -congestion_report_file $reports/route_congestion_final.rpt
  set low_trunks [low_trunk_guides]
  puts "route: trunk nets with guides below M6 after a fresh global route: [llength $low_trunks] ([join $low_trunks {, }])"
}
puts "route: after repair [exec cat $reports/route_repair_timing.txt | tr "\n" " "] shift [exec cat $reports/route_repair_shift_hold.txt]"
write_db $top_dir/groute.odb
