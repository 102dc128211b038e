# Apalis-DMX top timing ECO on the routed database

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/repair.tcl
source [file dirname [info script]]/keep_in_core.tcl
source [file dirname [info script]]/keep_in_region.tcl

# Signals route from M2, as in the partition, and M1 carries only the cells' pins.
set signal_layers M2-M7
source [file dirname [info script]]/../common/eco.tcl

read_timing_views
read_physical_views
read_partition_views
# ECO_PASS numbers the pass: the first reads the routed database, each later one the database of
# the pass before, and each writes its own.
set eco_pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
set eco_input [expr {$eco_pass == 1 ? "$top_dir/route.odb" : "$top_dir/eco_pass[expr {$eco_pass - 1}].odb"}]
read_db $eco_input
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_parasitics_estimate
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

set reports $top_dir/reports
file mkdir $reports

# clock nets with far registers
# A clock buffer that drives registers far from itself gives the farthest of them a slow clock
# edge: in top-signoff-8 the rd_data tree's level-2 buffer clknet_2_0__leaf drove 12 loads over
# 32 x 52 um, and its farthest register, 64 um away, saw 88.2 ps at TT against the 60 ps clock
# slew limit. Registers more than limit_um from their clock buffer get a buffer of their own,
# placed a quarter of the way from the clock buffer to their centre, so that the long wire to them
# is driven by a buffer with no other load and leaves the first net short. It runs before the
# repair, so that the repair sees their new clock.
proc split_far_clock_sinks {limit_um cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {round($limit_um * $dbu)}]
  set made 0
  set count 0
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] ok dx dy
    set far {}
    set sx 0
    set sy 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![[$inst getMaster] isSequential]} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      if {abs($x - $dx) + abs($y - $dy) > $limit} {
        lappend far [get_full_name [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    set cx [expr {(0.75 * $dx + 0.25 * $sx / double([llength $far])) / $dbu}]
    set cy [expr {(0.75 * $dy + 0.25 * $sy / double([llength $far])) / $dbu}]
    set name clock_far_$made
    insert_buffer -buffer_cell $cell -net [$net getName] -load_pins [get_pins $far] \
      -location [list $cx $cy] -buffer_name $name -net_name ${name}_net
    puts [format "eco: %s drives %d registers of %s beyond %.0f um, at (%.1f, %.1f) um" $name [llength $far] [$net getName] $limit_um $cx $cy]
    lappend names $name
    incr made
    incr count [llength $far]
  }
  return [list $made $count $names]
}

# one pass
# The pass repairs on the extracted parasitics of the routed top and legalizes as the tree and route
# stages do (cells over a partition go to its nearer side first). An incremental global route gives
# the new and changed nets their guides, and every other net keeps the guides of the route stage.
# Then every signal net loses its wire and the detailed router routes the whole top again from
# those guides. Routing only the touched nets, with the others keeping their wires, stopped the
# router on DRT-1231 twice: in its first pass on top-route-14 (top-eco-2) and in its third on
# top-route-15, at a flop that had not moved and whose net kept its wire (top-eco-3), so the
# router's incremental mode was the cause. A full route takes about as long as the route stage's
# detailed route (58 minutes for 13 passes on 14 threads in top-route-15). Each pass runs in a
# session of its own: shift's constraints go on top of func's for the shift hold repair, and
# OpenSTA cannot take back the reference-pin input delay that shift sets on rst_n.
# 14 threads as in the route stage, or FLOW_THREADS when the run shares the machine
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 14}]
# Nets that the repair makes or changes lose their extracted parasitics and are timed with no wire
# (EST-0027, top-eco-2). A placement estimate read ahead of the SPEF stops the repair instead
# (EST-0104, inconsistent parasitics state).
read_spef $reports/eco_before_pass$eco_pass.spef
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set slew_misses [sta::max_slew_violation_count]
puts [format "eco: pass %d reads %s: setup %.1f ps, hold %.1f ps, %d slew misses at the flow's extraction" \
  $eco_pass $eco_input [expr {1e12 * $setup_slack}] [expr {1e12 * $hold_slack}] $slew_misses]
utl::redirectFileBegin $reports/eco_before_pass${eco_pass}_paths.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1
utl::redirectFileEnd

# With the ECO off, the routed database file itself goes on.
if {[info exists ::env(TOP_ECO)] && !$::env(TOP_ECO)} {
  puts "eco: not run (TOP_ECO=0), the routed database goes on unchanged"
  file copy -force $eco_input $top_dir/eco_pass$eco_pass.odb
  exit 0
} else {
  set block [ord::get_db_block]
  # The router runs passes 0 to TOP_ECO_ROUTE_PASSES - 1, 16 by default: the last passes of
  # top-eco-6 still took the markers from 552 to 335, 247 and 174 at 3 to 5 minutes each.
  set eco_route_end_iter [expr {([info exists ::env(TOP_ECO_ROUTE_PASSES)] ? $::env(TOP_ECO_ROUTE_PASSES) : 16) - 1}]
  set_routing_layers -signal M2-M7 -clock M6-M7
  set_global_routing_layer_adjustment M6-M7 0.0
  remove_fillers
  # Sign-off wants a buffer at every switching input port. scan_en switches in shift, so only the
  # ports that func holds apart from scan_en keep none.
  buffer_logic_inputs [lsearch -all -inline -not -exact [held_input_ports] scan_en]
  # The clock tree's cells and registers stay where they are, so that the tree keeps its balance.
  set held_cells [hold_clock_cells]
  set held_masters [dict create]
  foreach inst $held_cells {
    dict set held_masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  # Made inside the incremental route, so that their nets get guides; they are legalized with the
  # repair's cells.
  lassign [split_far_clock_sinks 40 BUFx8_ASAP7_75t_L] far_buffers far_registers far_names
  puts "eco: $far_buffers clock buffers for $far_registers registers far from their clock buffer"
  # The nets that repair makes carry no wire until the route, so it chose BUFx2 for 523 of the
  # long-wire and slew buffers of top-eco-5b, one of them driving 46 fF at 310 ps on the worst path
  # of top-signoff-7. The two weakest buffers are kept out until the hold repair.
  set weak_buffers [get_lib_cells -quiet {*/BUFx2_ASAP7_75t_* */BUFx3_ASAP7_75t_*}]
  set_dont_use $weak_buffers
  # Margins
  # A net that the repair makes or changes is timed with no wire until the route (EST-0027), so the
  # repair reads its own moves as better than they route. Margins of 40 ps of setup and 20% of
  # slew and capacitance (top-eco-7 on top-route-18) put in 1,333 slew buffers and sized up 1,316
  # cells, and the route that followed took 3:16 with 359 markers and read -107.1 ps anyway, against
  # 1:04, 174 markers and -45.0 ps at sign-off for top-eco-6's 10% and no setup margin. The repair
  # is therefore back at top-eco-6's margins, and setup on the rerouted wires is left to the Vt
  # stage, whose swaps keep every wire (top-vt-0 took top-eco-6 from -45.0 to +0.2 ps). A
  # global-route estimate in place of the SPEF (trial top-eco-6g) read hold at -83.6 ps where the
  # SPEF read +15.0 ps, and its repair overflowed; an estimate read ahead of the SPEF stops the
  # repair (EST-0104). Hold keeps its 15 ps: at 20 ps the same trial put in 7,841 hold buffers
  # where top-eco-6 had 3,438.
  puts "eco: repair_design [clock format [clock seconds] -format %H:%M]"
  repair_design -slew_margin 10 -cap_margin 10
  puts "eco: setup repair [clock format [clock seconds] -format %H:%M]"
  repair_timing -setup -repair_tns 100 -max_passes 40
  unset_dont_use $weak_buffers
  puts "eco: hold repair [clock format [clock seconds] -format %H:%M]"
  repair_timing -hold -hold_margin 15
  # hold in scan shift, with the hclk and clk crossings timed, as in the tree and route stages
  unset_case_analysis [get_ports scan_en]
  unset_path_exceptions -hold -from [get_clocks hclk] -to [get_clocks clk]
  unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks hclk]
  # and the scan inputs' false path of func and mbist, so that their shift hold is repaired
  unset_path_exceptions -from [get_ports {scan_in[*]}]
  read_sdc [file join [file dirname $sdc_file] shift.sdc]
  set shift_hold_slack [sta::worst_slack_cmd min]
  puts [format "eco: shift hold %.1f ps before its repair" [expr {1e12 * $shift_hold_slack}]]
  repair_timing -hold -hold_margin 15
  keep_in_core
  join_spine_region
  keep_in_region
  puts "eco: repaired [clock format [clock seconds] -format %H:%M]"
  # A held cell that the repair resized may overlap its neighbour, and two held cells cannot be
  # legalized apart (DPL-0033 on two lockup latches sized from DLLx2 to DLLx3 beside their flops,
  # top-eco-5), so the resized ones are free to move.
  set freed 0
  foreach inst $held_cells {
    if {[[$inst getMaster] getName] ne [dict get $held_masters [$inst getName]]} {
      $inst setPlacementStatus PLACED
      incr freed
    }
  }
  puts "eco: $freed resized clock-net cells free to move in the legalization"
  legalize
  global_route -end_incremental -congestion_report_file $reports/eco_congestion_pass$eco_pass.rpt
  foreach inst $held_cells {
    $inst setPlacementStatus PLACED
  }

  # every signal wire again, from the guides
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "eco: pass $eco_pass routes all $rerouted signal nets again, detailed route passes 0 to $eco_route_end_iter"
  # fill before the route, as in the route stage
  set fillers {}
  foreach vt $vt_flavours {
    foreach cell $fill_cells {
      lappend fillers [regsub {_L$} $cell _$vt]
    }
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
  detailed_route -output_drc $reports/eco_drc_pass$eco_pass.rpt -verbose 1 -droute_end_iter $eco_route_end_iter
  puts "eco: routed [clock format [clock seconds] -format %H:%M]"
}
record_settings
write_db $top_dir/eco_pass$eco_pass.odb
