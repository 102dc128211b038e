# Apalis-DMX top clock trees and timing repair at SS and FF

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/repair.tcl
source [file dirname [info script]]/keep_in_core.tcl

read_timing_views
read_physical_views
read_partition_views
read_db $top_dir/scan.odb

# clk trunk
# The west pin is about 290 um from the spine. Left to itself, the builder ran the register tree
# and the partitions' tree from the pin on their own, so their common path ended at the pin, and
# at global route the two runs differed by up to 170 ps (hold -126.6 ps, top-route-3). The trunk
# is the top's own: a BUFx12 in the west edge margin and in each channel on the way, all on the
# pin's row, and the last one (the tap) in the channel beside the spine. Every sink of clk moves to
# the tap's net, and the builder makes both trees below the tap. Named with -clk_nets, the builder
# leaves the trunk alone, and builds only the nets it is given: the tap, the gated clocks behind
# the spine's clock gates, and hclk. The trunk is built before the SDC is read, since OpenSTA
# found no clock path to the register pins on nets made after it (CTS-0179), and the builder then
# balanced nothing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set clk_net [$block findNet clk]
set clk_box [[$block findBTerm clk] getBBox]
set row_height [expr {round(0.27 * $dbu)}]
set trunk_y [expr {([$clk_box yMin] / $row_height) * $row_height}]
set partition_boxes {}
foreach name {u_pair_0 u_pair_1} {
  lappend partition_boxes [[$block findInst $name] getBBox]
}
set gap [expr {round(1.0 * $dbu)}]
set trunk_x [list $gap]
foreach box $partition_boxes {
  lappend trunk_x [expr {[$box xMax] + $gap}]
}
set tap_net [odb::dbNet_create $block clk_tap]
$tap_net setSigType CLOCK
foreach iterm [$clk_net getITerms] {
  $iterm disconnect
  $iterm connect $tap_net
}
set input_net $clk_net
set trunk_nets [list [$clk_net getName]]
for {set index 0} {$index < [llength $trunk_x]} {incr index} {
  set buffer [odb::dbInst_create $block $trunk_master clk_trunk_$index]
  if {$index == [llength $trunk_x] - 1} {
    set output_net $tap_net
  } else {
    set output_net [odb::dbNet_create $block clk_trunk_${index}_y]
    $output_net setSigType CLOCK
    lappend trunk_nets [$output_net getName]
  }
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation [lindex $trunk_x $index] $trunk_y
  $buffer setPlacementStatus PLACED
  set input_net $output_net
}
set tree_nets [list [$tap_net getName] [[$block findNet hclk] getName]]
foreach iterm [$tap_net getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    set gated [[[$iterm getInst] findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}
puts "cts: clk trunk of [llength $trunk_x] buffers at x [lmap x $trunk_x {format %.1f [expr {$x / double($dbu)}]}] um,\
  y [format %.2f [expr {$trunk_y / double($dbu)}]] um; trees on [join $tree_nets {, }]"
if {[llength $tree_nets] != 4} {
  error "cts: expected the tap, hclk and two gated clock nets, found $tree_nets"
}

read_sdc $sdc_file
set_parasitics_estimate
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

set block [ord::get_db_block]
set shift_sdc [file join [file dirname $sdc_file] shift.sdc]
set reports $top_dir/reports
file mkdir $reports

# trees
# The partitions' clock pins carry their internal insertion delay in their timing views
# (min and max clock tree paths), so the builder clocks each partition that much ahead of the
# spine's registers. Rows exist only in the spine, the channels and the edge margins, so every
# buffer lands there and the wires over the partitions run on M6 and M7.
# The builder balances a tree's branches only for a net that carries an SDC clock at its driver
# (with the tap alone it balanced nothing: "Balancing latency for clock" with no name, and no
# clock path to any register, CTS-0179). For this session only, the tap's driver carries a
# generated copy of clk; the committed SDC, read again after the tree, has none.
# Sink clusters are held to 25 um. With the builder's own choice of 50 um, a leaf net of the
# rd_data registers' gated tree routed 158 um on M2 to M5 and came out 64 ps slower at FF than the
# tree's estimate, which left those registers 66 ps short of hold (top-signoff-5).
create_generated_clock -name clk_tap -source [get_ports clk] -divide_by 1 [get_pins clk_trunk_2/Y]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_max_diameter 25 -apply_ndr none -clk_nets [join $tree_nets " "]
delete_generated_clock [get_clocks clk_tap]

# partition clock drivers
# The global router takes a net that ends on a clock pin for a leaf and routes it on the signal
# layers. The nets from the spine's tree to the partitions' pins ran 150 um on M2 and M3 there
# (288 ps at FF against about 60 ps in the tree's estimate). A buffer in the channel at each
# partition's pin leaves a short leaf, and the long net becomes a trunk net on the clock layers.
set dbu [$block getDbUnitsPerMicron]
set driver_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach name {u_pair_0 u_pair_1 u_pair_2 u_pair_3} {
  set partition [$block findInst $name]
  set pin [$block findITerm $name/clk]
  set trunk [$pin getNet]
  set leaf [odb::dbNet_create $block ${name}_clk]
  $leaf setSigType CLOCK
  set driver [odb::dbInst_create $block $driver_master ${name}_clk_driver]
  $pin disconnect
  $pin connect $leaf
  [$driver findITerm A] connect $trunk
  [$driver findITerm Y] connect $leaf
  set pin_box [$pin getBBox]
  set outline [$partition getBBox]
  set gap [expr {round(0.5 * $dbu)}]
  if {[$pin_box xMin] - [$outline xMin] < [$outline xMax] - [$pin_box xMax]} {
    set x [expr {[$outline xMin] - $gap - [$driver_master getWidth]}]
  } else {
    set x [expr {[$outline xMax] + $gap}]
  }
  $driver setLocation $x [$pin_box yMin]
  $driver setPlacementStatus PLACED
}

# trunk rule
# Nets that leave the spine for the partitions are long, so they get a wide rule on M6 and M7,
# where they run: three times the minimum width and twice the spacing. Twice the width (64 nm)
# is an even multiple of the minimum, which the kit forbids for a wire's end on both layers
# (M6.W.3, M7.W.3; ten M6.W.3 faults at short trunk segments in the spine in top-signoff-6), so
# the rule goes to the next allowed width, 96 nm. Widened on every layer, their drops through M4
# and M5 to a buffer pin made shapes that are not rectangles, which the kit forbids there
# (60 markers, top-route-6).
set ndr_widths {}
set ndr_spacings {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING" || ![string match M* [$layer getName]]} {
    continue
  }
  set wide [expr {[$layer getName] in {M6 M7}}]
  lappend ndr_widths [$layer getName] [expr {($wide ? 3 : 1) * [$layer getWidth] / double($dbu)}]
  lappend ndr_spacings [$layer getName] [expr {($wide ? 2 : 1) * [$layer getSpacing] / double($dbu)}]
}
create_ndr -name clock_trunk -spacing $ndr_spacings -width $ndr_widths
set trunk_count 0
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
  incr trunk_count
}
foreach inst [$block getInsts] {
  if {[string match *_clk_driver [$inst getName]]} {
    assign_ndr -ndr clock_trunk -net [[[$inst findITerm A] getNet] getName]
    incr trunk_count
  }
}
puts "cts: $trunk_count trunk and partition clock nets with the trunk rule (M6 and M7: triple width, double spacing)"
keep_in_core
legalize
global_connect

# propagated clocks
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
keep_in_core
legalize

# partition clock offset
# The partitions' registers see the pin arrival plus the view's insertion delay.
proc report_partition_offset {file} {
  global block partition_master
  sta::worst_slack_cmd max
  set channel [open $file w]
  foreach corner {slow fast} {
    set sum 0.0
    set count 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {[regexp {^SDF} $master]} {
        set vertex [lindex [[sta::get_pin_error pin [$inst getName]/CLK] vertices] 0]
        set arrival [::clock_arrival::at_vertex $vertex rise]
        if {[dict exists $arrival clk $corner]} {
          set sum [expr {$sum + 1e12 * [dict get $arrival clk $corner]}]
          incr count
        }
      }
    }
    set line [format "cts: %s spine registers %.1f ps (%d)" $corner [expr {$sum / max($count, 1)}] $count]
    foreach name {u_pair_0 u_pair_1 u_pair_2 u_pair_3} {
      set vertex [lindex [[sta::get_pin_error pin $name/clk] vertices] 0]
      set arrival [::clock_arrival::at_vertex $vertex rise]
      append line [format ", %s pin %.1f ps" $name [expr {1e12 * [dict get $arrival clk $corner]}]]
    }
    puts $channel $line
  }
  close $channel
}
report_partition_offset $reports/cts_partition_offset.txt
puts [exec cat $reports/cts_partition_offset.txt]

# spine clock delay
# The builder balanced the spine's registers against the partitions' clock pins with less than the
# partitions' own latency, so their port registers ran about 150 ps (SS) after the spine's
# (top-cts-5), and the lane inputs failed hold into the partitions at global route. A chain of
# clock buffers ahead of the register tree and ahead of each gated tree's clock gate brings the
# spine's registers to the pin arrival plus the partition's mean register latency at SS, which
# its timing views' flow writes beside them, plus 79.4 ps. That offset is how much later than the
# partitions' mean the spine was clocked when the port budgets were measured (flat-9r: top-cts-19 put the
# spine at the pin arrival plus 373.4 ps, and pair-pdn-7's mean latency was 294.0 ps), so that
# the outside delays that the budgets cover stay where they were when the partition's latency
# changes.
proc read_partition_latency {corner} {
  global partition_views
  set path $partition_views/dmx_lane_pair_${corner}_latency.txt
  if {![file exists $path]} {
    error "cts: no partition latency in $path"
  }
  set channel [open $path]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  set value [lindex $lines end]
  if {![string is double -strict $value]} {
    error "cts: cannot read the partition latency in $path"
  }
  return $value
}
set budget_skew 79.4
set port_register_latency [expr {[read_partition_latency slow] + $budget_skew}]
puts [format "cts: spine target at the partition pins plus %.1f ps (mean register latency %.1f ps and %.1f ps)" \
  $port_register_latency [read_partition_latency slow] $budget_skew]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc spine_group_mean {pattern clock} {
  global block
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || ![string match $pattern [$net getName]]} {
      continue
    }
    set vertex [lindex [[sta::get_pin_error pin [$inst getName]/CLK] vertices] 0]
    set arrival [::clock_arrival::at_vertex $vertex rise]
    set sum [expr {$sum + 1e12 * [dict get $arrival $clock slow]}]
    incr count
  }
  return [expr {$sum / max($count, 1)}]
}

proc partition_register_mean {} {
  global port_register_latency
  set sum 0.0
  foreach name {u_pair_0 u_pair_1 u_pair_2 u_pair_3} {
    set vertex [lindex [[sta::get_pin_error pin $name/clk] vertices] 0]
    set arrival [::clock_arrival::at_vertex $vertex rise]
    set sum [expr {$sum + 1e12 * [dict get $arrival clk slow]}]
  }
  return [expr {$sum / 4 + $port_register_latency}]
}

proc insert_clock_delay {iterm count label} {
  global block delay_master
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  set width [$delay_master getWidth]
  set start [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] spine_delay_${label}_*]]
  $iterm disconnect
  for {set index $start} {$index < $start + $count} {incr index} {
    set buffer [odb::dbInst_create $block $delay_master spine_delay_${label}_$index]
    set output [odb::dbNet_create $block spine_delay_${label}_${index}_y]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {$x - ($index + 1) * $width}] $y
    $buffer setPlacementStatus PLACED
    set net $output
  }
  $iterm connect $net
}

# The register tree's head is the builder's own delay chain from the tap, and each gated tree
# hangs from its clock gate's CLK pin.
set regs_head [net_driver [$block findNet clk_tap_regs]]
while {[[[$regs_head getInst] findITerm A] getNet] ne [$block findNet clk_tap]} {
  set regs_head [net_driver [[[$regs_head getInst] findITerm A] getNet]]
}
set delay_points [list regs [[$regs_head getInst] findITerm A] clknet_*clk_tap_regs clk]
foreach name {odu_data rd_data} {
  set gate [$block findInst u_spine/u_${name}_gate.u_icg]
  lappend delay_points $name [$gate findITerm CLK] clknet_*${name}_clk clk
}

# The AHB front end's tree is delayed to the same arrival. In shift both clocks come from the
# tester in phase, and with hclk's registers at 200 ps against the core registers' 760 ps (SS)
# the write data into the core missed hold by 423 ps (top-signoff-3); 1,279 hold buffers mended
# that in top-cts-10 but broke the crossings' functional bound of one core period (-535 ps).
set hclk_root [$block findInst clkbuf_0_hclk]
if {$hclk_root eq "NULL"} {
  error "no root buffer clkbuf_0_hclk in the hclk tree"
}
lappend delay_points hclk [$hclk_root findITerm A] clknet_*hclk hclk
set step_delay [dict create]
set before [dict create]
set added [dict create]
for {set round 0} {$round < 4} {incr round} {
  set target [partition_register_mean]
  set inserted 0
  foreach {label iterm pattern clock} $delay_points {
    set mean [spine_group_mean $pattern $clock]
    dict set before $label $mean
    set deficit [expr {$target - $mean}]
    if {$deficit < 8.0} {
      continue
    }
    if {[dict exists $step_delay $label]} {
      set count [expr {max(1, round($deficit / [dict get $step_delay $label]))}]
    } else {
      set count 4
    }
    insert_clock_delay $iterm $count $label
    dict set added $label $count
    incr inserted
  }
  if {!$inserted} {
    break
  }
  legalize
  estimate_parasitics -placement
  foreach {label iterm pattern clock} $delay_points {
    if {[dict exists $added $label]} {
      set mean [spine_group_mean $pattern $clock]
      dict set step_delay $label [expr {max(2.0, ($mean - [dict get $before $label]) / [dict get $added $label])}]
      puts [format "cts: spine delay %s round %d, %d buffers, %.1f ps against %.1f ps" $label $round \
        [dict get $added $label] $mean $target]
    }
  }
  set added [dict create]
}
report_partition_offset $reports/cts_partition_offset.txt
puts [exec cat $reports/cts_partition_offset.txt]

report_worst_slack -max -digits 1 > $reports/cts_timing_before_repair.txt
report_worst_slack -min -digits 1 >> $reports/cts_timing_before_repair.txt
report_tns -digits 1 >> $reports/cts_timing_before_repair.txt

# repair in the functional mode
# Setup repair is bounded. The first tree met -672 ps and 2,103 failing endpoints, nearly all in
# the GMP decoder's logic depth, and one unbounded pass had made no progress after ten minutes.
repair_timing -setup -repair_tns 0 -max_passes 20
repair_timing -hold -hold_margin 10
keep_in_core
legalize

# functional reports
# OpenSTA keeps a port's input delay when another SDC is read, so the functional figures are taken
# before the shift mode's are loaded (read afterwards, rst_n kept shift's 2.0 ns and read -1,975 ps).
estimate_parasitics -placement
report_partition_offset $reports/cts_partition_offset.txt
puts [exec cat $reports/cts_partition_offset.txt]
report_worst_slack -max -digits 1 > $reports/cts_timing.txt
report_tns -max -digits 1 >> $reports/cts_timing.txt
report_worst_slack -min -digits 1 >> $reports/cts_timing.txt
report_tns -min -digits 1 >> $reports/cts_timing.txt
report_clock_skew -digits 1 >> $reports/cts_timing.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $reports/cts_timing.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $reports/cts_timing.txt
puts "cts: [exec head -4 $reports/cts_timing.txt | tr "\n" " "]"

# hold repair in scan shift
# Shift leaves scan_en free, so the stitched QN to SI hops are timed only in this mode. It comes
# last, and its few hold buffers sit on the chain hops.
# read_sdc adds to the functional constraints, whose hold false paths between hclk and clk would
# hide shift's crossings (-423 ps at SS in top-signoff-3, with the spine's clock delayed), so
# they are taken out first.
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -hold -from [get_clocks hclk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks hclk]
# and the scan inputs' false path of func and mbist, so that their shift hold is repaired
unset_path_exceptions -from [get_ports {scan_in[*]}]
read_sdc $shift_sdc
estimate_parasitics -placement
repair_timing -hold -hold_margin 10
keep_in_core
legalize
report_worst_slack -min -digits 1 > $reports/cts_shift_hold.txt
puts "cts: shift [exec cat $reports/cts_shift_hold.txt]"

optimize_mirroring
global_connect
check_placement -verbose
record_settings
write_db $top_dir/cts.odb

utl::redirectFileBegin $reports/cts_area.txt
report_design_area
utl::redirectFileEnd
