# Lane-pair scan insertion: six chains stitched by placement

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/scan_tree.tcl

read_timing_views
read_db $block_dir/place.odb

# Scan shift leaves scan_en free, so that its repair buffers the enable to every flop.
read_sdc [file join [file dirname $sdc_file] shift.sdc]
set_parasitics_estimate
apply_dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 6

# scan flops
# Every flop became its scan twin before global placement (flow/common/scan_swap.tcl); here they
# are gathered for the chains.
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|DLL|DHL)} $master_name]} {
    error "flop [$inst getName] ($master_name) was not swapped"
  }
}
set flop_count [llength $flops]
puts "scan: $flop_count scan flops"

# chain order
# The core is cut into six bands of equal flop count from south to north. Each band is walked
# in columns 2 um wide from west to east, alternating north and south, so that every hop is
# short and each chain ends near its scan_out pin on the east edge.
set column_width [expr {round(2.0 * $dbu)}]
set by_y {}
foreach flop $flops {
  lassign [$flop getLocation] x y
  lappend by_y [list $flop $x $y]
}
set by_y [lsort -integer -index 2 $by_y]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {($chain * $flop_count) / $chain_count}]
  set last [expr {(($chain + 1) * $flop_count) / $chain_count - 1}]
  set keyed {}
  foreach entry [lrange $by_y $first $last] {
    lassign $entry flop x y
    set column [expr {$x / $column_width}]
    set key [expr {$column % 2 == 0 ? $y : -$y}]
    lappend keyed [list $flop $column $key]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set order {}
  foreach entry $keyed {
    lappend order [lindex $entry 0]
  }
  lappend chains $order
}

# stitching
# SDFH has QN only, so every stage inverts. A chain of even length then delivers scan_in
# unchanged, and one of odd length gets an inverter in place of its output buffer.
set scan_enable [[$block findBTerm scan_en] getNet]
set chain_file [open $block_dir/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $order {
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      [$flop findITerm QN] connect $previous
    }
    puts $chain_file "$chain [$flop getName]"
  }

  set output_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver NULL
  foreach iterm [$output_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    error "scan_out\[$chain\] has no output cell"
  }
  set length [llength $order]
  set cell [expr {$length % 2 == 0 ? "BUFx2_ASAP7_75t_L" : "INVx2_ASAP7_75t_L"}]
  set tie_net [[$driver findITerm A] getNet]
  [$driver findITerm A] disconnect
  if {[[$driver getMaster] getName] ne $cell} {
    $driver swapMaster [$db findMaster $cell]
  }
  [$driver findITerm A] connect $previous
  puts "scan: chain $chain, $length flops, output through $cell"

  # The tie cell that held scan_out low goes once nothing else reads it.
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}
close $chain_file

# scan enable tree
# repair_design buffers a net of 5,000 loads as one long chain, which took scan_en 1.9 ns to
# the last flops in shift. The enable first gets a two-level tree instead: a buffer for the
# flops of each 10 um tile, and one for those buffers in each 40 um tile. Tiles of 16 um left
# up to 130 flops on one BUFx8, 485 ps of slew once routed, which repair missed at this stage.
set enable_name [$scan_enable getName]
puts "scan: scan_en leaf buffers [buffer_by_tile $enable_name 10.0 BUFx12_ASAP7_75t_R scan_enable_leaf]"
puts "scan: scan_en branch buffers [buffer_by_tile $enable_name 40.0 BUFx16f_ASAP7_75t_R scan_enable_branch]"

# legalization and repair
# The enable tree's buffers are placed by tile.
global_connect
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
write_db $block_dir/scan.odb

set reports $block_dir/reports
file mkdir $reports
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/scan_timing.txt
report_tns -max -digits 1 >> $reports/scan_timing.txt
utl::redirectFileBegin $reports/scan_area.txt
report_design_area
utl::redirectFileEnd
