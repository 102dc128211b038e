# Apalis-DMX top scan insertion: spine flop swap, 24 segments and the chains through the partitions

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/repair.tcl
source [file dirname [info script]]/../common/scan_tree.tcl

read_timing_views
read_physical_views
read_partition_views
read_db $top_dir/place.odb

# Scan shift leaves scan_en free, so that its repair buffers the enable to every flop.
read_sdc [file join [file dirname $sdc_file] shift.sdc]
set_parasitics_estimate
apply_dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 24
set partition_chains 6
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set inverter_master [$db findMaster INVx1_ASAP7_75t_L]

# clock domain of a pin
# The flop's clock net is followed back through clock gates and buffers to the clk or hclk port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $net]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set next NULL
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net $next
  }
  error "no clock port found behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# scan flops
# The reset synchronizers' two stages clear asynchronously and stay out of the chains. Every other
# spine flop was rebuilt as its scan twin before global placement (flow/common/scan_swap.tcl), so here each is
# only found and given its clock domain.
set flops {}
set clock_of {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^SDFHx[1-4]_ASAP7_75t_(L|R|SL)$} $master_name]} {
    if {[regexp {^(DFF|DLL|DHL|SDF)} $master_name] && ![string match "*u_reset_sync*" [$inst getName]]} {
      error "flop [$inst getName] ($master_name) was not swapped to its scan twin"
    }
    continue
  }
  set name [$inst getName]
  lassign [clock_root [$inst findITerm CLK]] clock_port root_net
  lassign [$inst getLocation] x y
  lappend flops [list $inst $clock_port $x $y]
  dict set clock_of $name [list $clock_port $root_net]
}
set flop_count [llength $flops]
puts "scan: $flop_count spine scan flops"

# segment lengths
# Every segment is even, because every SDFH stage inverts.
set pair_length [expr {2 * ($flop_count / (2 * $chain_count))}]
set lengths {}
set total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length $pair_length
  if {$chain < ($flop_count - $pair_length * $chain_count) / 2} {
    incr length 2
  }
  if {$chain == $chain_count - 1} {
    set length [expr {$flop_count - $total}]
  }
  lappend lengths $length
  incr total $length
}

# synchronizer stages at a chain's clock changes
# A lockup latch counts as a second load of the flop before it, so a synchronizer's first stage
# there breaks its single-load rule (top-signoff-4: u_ready_sync.stage_1_reg ended chain 23 ahead
# of the latch into u_pair_3). The nearest other flop of the same clock takes that place.
proc first_stage {flop} {
  return [string match {*_sync.stage_1_reg} [$flop getName]]
}

proc clear_sync_boundaries {segment} {
  global clock_of
  set count [llength $segment]
  for {set index 0} {$index < $count} {incr index} {
    set flop [lindex $segment $index]
    set clock [lindex [dict get $clock_of [$flop getName]] 0]
    set next_clock [expr {$index + 1 < $count ? [lindex [dict get $clock_of [[lindex $segment [expr {$index + 1}]] getName]] 0] : ""}]
    if {$next_clock eq $clock || ![first_stage $flop]} {
      continue
    }
    for {set other [expr {$index - 1}]} {$other >= 0} {incr other -1} {
      set candidate [lindex $segment $other]
      if {[lindex [dict get $clock_of [$candidate getName]] 0] ne $clock} {
        set other -1
        break
      }
      if {![first_stage $candidate]} {
        break
      }
    }
    if {$other < 0} {
      error "no flop of the clock of [$flop getName] can follow it in its chain"
    }
    set segment [linsert [lreplace $segment $other $other] $index $candidate]
  }
  return $segment
}

# segment order
# The core-clock flops are cut into 24 bands of rows from south to north, one for each chain, and
# the AHB-clock flops follow at the end of the last chains, so that the clock changes only once.
# Every chain starts at the spine's west edge, which its scan_in reaches across the west
# partitions; heads anywhere in the spine left scan_in up to 300 um of wire short of its budget
# (top-cts-6). A chain for a west partition walks its band east and comes back on the band's
# north half, so that it also ends at the west edge. A chain for an east partition walks its band
# east in columns 2 um wide.
set clk_flops {}
set hclk_flops {}
foreach entry $flops {
  lassign $entry flop port x y
  if {$port eq "clk"} {
    lappend clk_flops [list $flop $x $y]
  } elseif {$port eq "hclk"} {
    lappend hclk_flops [list $flop $x $y]
  }
}
if {[llength $clk_flops] + [llength $hclk_flops] != $flop_count} {
  error "[expr {$flop_count - [llength $clk_flops] - [llength $hclk_flops]}] spine flops are on neither clk nor hclk"
}
set clk_flops [lsort -integer -index 2 $clk_flops]
set clk_count [llength $clk_flops]

proc column_walk {entries column_width} {
  set keyed {}
  foreach entry $entries {
    lassign $entry flop x y
    set column [expr {$x / $column_width}]
    lappend keyed [list $flop $column [expr {$column % 2 == 0 ? $y : -$y}]]
  }
  set walk {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend walk [lindex $entry 0]
  }
  return $walk
}

proc loop_walk {entries} {
  set half [expr {[llength $entries] / 2}]
  set south [lrange [lsort -integer -index 2 $entries] 0 [expr {$half - 1}]]
  set north [lrange [lsort -integer -index 2 $entries] $half end]
  set walk {}
  foreach entry [lsort -integer -index 1 $south] {
    lappend walk [lindex $entry 0]
  }
  foreach entry [lsort -integer -decreasing -index 1 $north] {
    lappend walk [lindex $entry 0]
  }
  return $walk
}

set column_width [expr {round(2.0 * $dbu)}]
set hclk_walk [column_walk $hclk_flops $column_width]
set segments {}
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set last [expr {$first + [lindex $lengths $chain]}]
  set band [lrange $clk_flops [expr {min($first, $clk_count)}] [expr {min($last, $clk_count) - 1}]]
  if {$chain / $partition_chains < 2} {
    set segment [loop_walk $band]
  } else {
    set segment [column_walk $band $column_width]
  }
  if {$last > $clk_count} {
    lappend segment {*}[lrange $hclk_walk [expr {max($first, $clk_count) - $clk_count}] [expr {$last - $clk_count - 1}]]
  }
  lappend segments [clear_sync_boundaries $segment]
  set first $last
}

# lockup latch after a stage
# The latch opens while its clock is low, so it holds the stage's value through the high phase and
# the next stage, whatever its clock arrival, takes the value of the same shift cycle.
set lockup_count 0
proc add_lockup {chain data_net clock_net x y} {
  global block lockup_master lockup_count lockup_file
  set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockup_count"]
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  set output [odb::dbNet_create $block "scan_lockup_${chain}_${lockup_count}_q"]
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm Q] connect $output
  puts $lockup_file "$chain [$latch getName]"
  incr lockup_count
  return $output
}

# partition chain lists
set partition_order {}
set partition_file [open $partition_dir/scan_chains.txt]
while {[gets $partition_file line] >= 0} {
  lassign $line chain name
  dict lappend partition_order $chain $name
}
close $partition_file

# stitching
# Each top chain runs from its scan_in port through its spine segment and a lockup latch into a
# partition chain, whose output reaches scan_out through the scan_mode gate of the RTL.
set scan_enable [[[$block findInst u_pair_0] findITerm scan_en] getNet]
set chain_file [open $top_dir/scan_chains.txt w]
set lockup_file [open $top_dir/scan_lockups.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set pair [expr {$chain / $partition_chains}]
  set pair_chain [expr {$chain % $partition_chains}]
  set pair_inst [$block findInst u_pair_$pair]
  set pair_input [$pair_inst findITerm "scan_in\[$pair_chain\]"]
  set previous [$pair_input getNet]
  $pair_input disconnect

  set previous_clock ""
  set inversions 0
  foreach flop [lindex $segments $chain] {
    lassign [dict get $clock_of [$flop getName]] clock_port root_net
    if {$previous_clock ne "" && $clock_port ne $previous_clock} {
      lassign [$flop getLocation] x y
      set previous [add_lockup $chain $previous $previous_root $x $y]
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      [$flop findITerm QN] connect $previous
    }
    set previous_clock $clock_port
    set previous_root $root_net
    incr inversions
    puts $chain_file "$chain [$flop getName]"
  }

  # An odd segment gets an inverter, so that every chain delivers scan_in unchanged.
  lassign [$flop getLocation] x y
  if {$inversions % 2 == 1} {
    set inverter [odb::dbInst_create $block $inverter_master "scan_invert_$chain"]
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    set inverted [odb::dbNet_create $block "scan_invert_${chain}_y"]
    [$inverter findITerm A] connect $previous
    [$inverter findITerm Y] connect $inverted
    set previous $inverted
  }

  # The partition's flops are clocked later than the spine's, by the partition's own tree.
  set previous [add_lockup $chain $previous $previous_root $x $y]
  $pair_input connect $previous
  foreach name [dict get $partition_order $pair_chain] {
    puts $chain_file "$chain u_pair_$pair/$name"
  }
  set total [expr {[llength [lindex $segments $chain]] + [llength [dict get $partition_order $pair_chain]]}]
  puts "scan: chain $chain, [llength [lindex $segments $chain]] spine flops and u_pair_$pair chain $pair_chain, $total in all"
}
close $chain_file
close $lockup_file
puts "scan: $lockup_count lockup latches"

# scan enable tree
# A leaf buffer for the scan flops of each 8 um tile (up to about 100 in the densest tiles) and a
# branch for the leaves of each 40 um tile; the partitions' scan_en pins get a leaf of their own.
set enable_name [$scan_enable getName]
puts "scan: scan_en leaf buffers [buffer_by_tile $enable_name 8.0 BUFx12_ASAP7_75t_R scan_enable_leaf]"
puts "scan: scan_en branch buffers [buffer_by_tile $enable_name 40.0 BUFx16f_ASAP7_75t_R scan_enable_branch]"

# legalization and repair
global_connect
join_spine_region
detailed_placement
estimate_parasitics -placement
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 20 -cap_margin 15
set_case_analysis 1 [get_ports scan_mode]
move_off_partitions
join_spine_region
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
record_settings
write_db $top_dir/scan.odb

set reports $top_dir/reports
file mkdir $reports
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/scan_timing.txt
report_tns -max -digits 1 >> $reports/scan_timing.txt
utl::redirectFileBegin $reports/scan_area.txt
report_design_area
utl::redirectFileEnd
