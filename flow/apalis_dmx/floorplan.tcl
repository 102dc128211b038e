# Apalis-DMX top floorplan: four partitions in a row, the spine in the middle, pins and taps

source [file dirname [info script]]/setup.tcl

read_timing_views
read_physical_views
read_partition_views
read_verilog $top_dir/synth.v
link_design $design
read_sdc $sdc_file
apply_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# outline
# About 5:1 and one partition high, sized from the partition's abstract: in width the edge
# margins, the four partitions, a channel beside each and a spine of 160 um between the inner
# channels; in height the partition and 7 um above and below it (lane pins and port buffers to the
# north, the ODU pins to the south). At a 130 um spine (718 um die) the synthesized spine filled
# half its rows, but the scan twins, the tree, the port and repair buffers took it to about 66% at
# the route, above the placer's 55% target, and all 1,605 markers that 13 detailed-route passes left
# were in the GMP decoder's lane multiplexers, where every lane selects its tributary's slot map and
# Cm from all 32 (top-route-14).
# The rows stop one row short of the north and south edges. A row on the die edge has its VSS
# rail half outside the die, where pdngen puts no via, so the 775 cells of that row were cut off
# from the grid (top-signoff-1).
set master [[ord::get_db] findMaster $partition_master]
set partition_width [expr {[$master getWidth] / double($dbu)}]
set partition_height [expr {[$master getHeight] / double($dbu)}]
# place_macro puts a block's origin on the 0.048 um track grid, so the positions are snapped to it
# below, with each channel as wide as that grid allows up to 12 um.
set macro_grid 0.048
set channel 12.0
set edge_margin 6.0
set spine_width 160.0
set die_width [snap [expr {2 * $edge_margin + 4 * $partition_width + 4 * $channel + $spine_width}] [expr {8 * $site_width}]]
set die_height [snap [expr {$partition_height + 14.04}] [expr {2 * $row_height}]]
initialize_floorplan -site $place_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# partitions
# The west pair is placed R0 and the east pair MY, so every partition's spine-facing pins look at
# the spine. The edge margin holds the west pins' port buffers; the channels hold repeaters only.
set partition_y [snap [expr {($die_height - $partition_height) / 2.0}] [expr {2 * $row_height}]]

set partition_x(u_pair_0) $edge_margin
set partition_x(u_pair_1) [expr {floor(($edge_margin + $partition_width + $channel) / $macro_grid) * $macro_grid}]
set partition_x(u_pair_3) [expr {floor(($die_width - $edge_margin - $partition_width) / $macro_grid) * $macro_grid}]
set partition_x(u_pair_2) [expr {ceil(($partition_x(u_pair_3) - $channel - $partition_width) / $macro_grid) * $macro_grid}]
foreach {name orientation} {u_pair_0 R0 u_pair_1 R0 u_pair_2 MY u_pair_3 MY} {
  place_macro -macro_name $name -location [list $partition_x($name) $partition_y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}

set spine_west [expr {[[[$block findInst u_pair_1] getBBox] xMax] / double($dbu)}]
set spine_east [expr {[[[$block findInst u_pair_2] getBBox] xMin] / double($dbu)}]
puts [format "floorplan: die %.3f x %.3f um, partitions %.3f x %.3f um, spine %.3f um wide between the channels" \
  $die_width $die_height $partition_width $partition_height [expr {$spine_east - $spine_west - 2 * $channel}]]

# spine region
# The spine's cells stay between the two channels beside it, so that the channels keep room for the
# repeaters of the outer partitions' read data. A spine that would fill its span past 70% is
# left free instead, and the floorplan says so, because the placer cannot spread it inside.
set spine_cells {}
set spine_area 0.0
foreach inst [$block getInsts] {
  if {[string match "u_spine*" [$inst getName]]} {
    lappend spine_cells $inst
    set master [$inst getMaster]
    set spine_area [expr {$spine_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set spine_span_area [expr {($spine_east - $spine_west - 2 * $channel) * $die_height}]
set spine_fill [expr {$spine_area / $spine_span_area}]
puts [format "floorplan: spine cells %.0f um2, %.0f%% of the span between the channels" $spine_area [expr {100 * $spine_fill}]]
if {$spine_fill <= 0.70} {
  set region [odb::dbRegion_create $block spine]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region \
    [expr {round(($spine_west + $channel) * $dbu)}] 0 \
    [expr {round(($spine_east - $channel) * $dbu)}] [expr {round($die_height * $dbu)}]
  set group [odb::dbGroup_create $region spine]
  foreach inst $spine_cells {
    $group addInst $inst
  }
} else {
  puts "floorplan: WARNING the spine does not fit its span, so it gets no region and spreads into the channels"
}

# rows and taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 2.0 -halo_width_y 2.0

# power grid
# The grid is built before the pins, so that the north-edge lane pins can keep clear of the top's
# M5 straps in the margin above the partitions.
source [file dirname [info script]]/pdn.tcl

# pins
# Each lane pin sits on the north edge right above its partition pin, on the nearest M5 track
# that keeps 0.1 um from every strap. The south outputs leave on M7 below the spine and the inner
# partitions, where no strap runs. AHB-Lite, clocks, resets and test ports are on the west edge.
proc bit_names {base low count} {
  set names {}
  for {set bit $low} {$bit < $low + $count} {incr bit} {
    lappend names "$base\[$bit\]"
  }
  return $names
}

set m5_straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M5" && [$sbox yMax] > ($die_height - 1.0) * $dbu} {
        lappend m5_straps [list [expr {[$sbox xMin] / double($dbu)}] [expr {[$sbox xMax] / double($dbu)}]]
      }
    }
  }
}

proc m5_track_free {x} {
  global m5_straps
  foreach span $m5_straps {
    lassign $span low high
    if {$x + 0.012 + 0.1 > $low && $x - 0.012 - 0.1 < $high} {
      return 0
    }
  }
  return 1
}

array set track_used {}
foreach name {u_pair_0 u_pair_1 u_pair_2 u_pair_3} index {0 1 2 3} {
  set targets {}
  foreach iterm [[$block findInst $name] getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^lane_data\[(\d+)\]$} $pin -> bit]} {
      set top_pin "lane_data\[[expr {256 * $index + $bit}]\]"
    } elseif {[regexp {^lane_valid\[(\d+)\]$} $pin -> bit]} {
      set top_pin "lane_valid\[[expr {2 * $index + $bit}]\]"
    } else {
      continue
    }
    set box [$iterm getBBox]
    lappend targets [list $top_pin [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
  }
  foreach target [lsort -real -index 1 $targets] {
    lassign $target top_pin x
    set track [expr {round(($x - 0.012) / 0.048)}]
    for {set offset 0} {$offset < 40} {incr offset} {
      set found 0
      foreach candidate [list [expr {$track + $offset}] [expr {$track - $offset}]] {
        set candidate_x [expr {0.012 + 0.048 * $candidate}]
        if {![info exists track_used($candidate)] && [m5_track_free $candidate_x]} {
          set track_used($candidate) 1
          place_pin -pin_name $top_pin -layer M5 -location [list $candidate_x $die_height] -pin_size {0.024 0.2}
          set found 1
          break
        }
      }
      if {$found} {
        break
      }
    }
    if {!$found} {
      error "no free M5 track near $top_pin at x = $x"
    }
  }
}

# The ODU outputs leave southward on M7 over the spine and the inner half of each channel beside
# it, at two tracks a pin (1,110 slots for 1,073 pins). Spread from the middle of u_pair_1 to the
# middle of u_pair_2, about half of them ran east or west along the south edge on M6, the one free
# horizontal layer over a partition, and their global route overflowed 264 M6 edges in the channel
# beside the spine (top-route-4); over 15 um of each inner partition too, their drivers crowded
# into the spine's south corners (top-route-6).
# The pins stand in a fixed order that keeps the lane crossbar local: bit b of the eight blocks
# side by side, bits 0 to 63 from the west end, then the tributaries, the data flags and
# odu_valid, then bits 64 to 127. In block order the eight copies of a bit lay 17 um apart, so
# each of the 1,024 read-data nets into the crossbar spanned the south edge, and the global route
# of the placement overflowed there (top-pins-1). The pin placer's own order, by name, routed
# with as little wire by chance and is no order that an integrator can rely on.
set south_west [expr {$spine_west + $channel / 2.0}]
set south_east [expr {$spine_east - $channel / 2.0}]
set odu_pins {}
for {set bit 0} {$bit < 128} {incr bit} {
  if {$bit == 64} {
    lappend odu_pins {*}[bit_names odu_trib 0 40] {*}[bit_names odu_is_data 0 8] odu_valid
  }
  for {set block 0} {$block < 8} {incr block} {
    lappend odu_pins "odu_data\[[expr {128 * $block + $bit}]\]"
  }
}
set m7_pitch 0.064
set m7_origin 0.016
set slot_pitch [expr {2 * $m7_pitch}]
set first_track [expr {int(ceil(($south_west - $m7_origin) / $m7_pitch))}]
set slot_count [expr {int(floor(($south_east - $m7_origin - $m7_pitch * $first_track) / $slot_pitch)) + 1}]
set spare [expr {$slot_count - [llength $odu_pins]}]
if {$spare < 0} {
  error "$slot_count south slots for [llength $odu_pins] ODU pins"
}
set slot [expr {$spare / 2}]
foreach pin $odu_pins {
  place_pin -pin_name $pin -layer M7 -pin_size {0.032 0.069} \
    -location [list [expr {$m7_origin + $m7_pitch * ($first_track + 2 * $slot)}] 0.0]
  incr slot
}
puts [format "floorplan: %d ODU pins in %d south slots from x = %.3f um" \
  [llength $odu_pins] $slot_count [expr {$m7_origin + $m7_pitch * ($first_track + 2 * ($spare / 2))}]]

set west_pins [concat clk hclk rst_n hresetn hsel [bit_names haddr 0 12] [bit_names htrans 0 2] hwrite \
  [bit_names hsize 0 3] [bit_names hwdata 0 32] hready hreadyout hresp [bit_names hrdata 0 32] \
  scan_en scan_mode [bit_names scan_in 0 24] [bit_names scan_out 0 24]]
set_io_pin_constraint -pin_names $west_pins -region left:*

place_pins -hor_layers {M6} -ver_layers {M7} -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks
# The clock pin is as tall as the trunk rule's M6 wire (96 nm, flow/apalis_dmx/cts.tcl) and keeps its
# track. At the default 32 nm the wider wire that ends on it made an L-shaped M6 shape, which the
# kit forbids (three Rect Only faults of clk at the west edge in top-signoff-6).
set clk_box [[lindex [[[ord::get_db_block] findBTerm clk] getBPins] 0] getBBox]
set clk_y [expr {([$clk_box yMin] + [$clk_box yMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
place_pin -pin_name clk -layer M6 -location [list 0.0 $clk_y] -pin_size {0.069 0.096} -force_to_die_boundary
# A wire of 96 nm needs 72 nm to its neighbours on M6 (the kit's spacing table), and the pins two
# tracks from it stood 64 nm away (two router markers of clk against hwrite and scan_out[12] in
# top-route-16). The other pins are placed again with a band of 0.25 um kept free on each side.
set clk_keepout 0.25
place_pins -hor_layers {M6} -ver_layers {M7} -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks \
  -exclude left:[format %.3f [expr {$clk_y - $clk_keepout}]]-[format %.3f [expr {$clk_y + $clk_keepout}]]

# tie cells
repair_tie_fanout -separation 5 [lindex [get_lib_pins */$tie_low_cell/L] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */$tie_high_cell/H] 0]

record_settings
write_db $top_dir/floorplan.odb
