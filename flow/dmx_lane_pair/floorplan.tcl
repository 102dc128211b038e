# Lane-pair partition floorplan, pins, taps and power grid

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/scan_swap.tcl

read_timing_views
read_physical_views
read_verilog $block_dir/synth.v
link_design $design
read_sdc $sdc_file
set_parasitics_estimate
apply_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# macros by lane and column
# Each lane's four macros sit in two columns of two. Column k holds row bits [64k+63:64k],
# so k = 0 and 1 form the south row and k = 2 and 3 the row above the street.
set macros {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] eq $macro_master} {
    if {![regexp {sram_l(\d+)_c(\d+)} [$inst getName] -> lane column]} {
      error "macro [$inst getName] has no lane and column in its name"
    }
    lappend macros [list $inst $lane $column]
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != 8} {
  error "expected 8 $macro_master instances, found [llength $macros]"
}
set macro_master_db [[lindex $macros 0 0] getMaster]
set macro_width [expr {[$macro_master_db getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master_db getHeight] / double($dbu)}]

# macro columns, west to east
# Lane l takes columns 2l (MY, pins east) and 2l+1 (R0, pins west) around its pin channel.
set column_x {}
set x 0.0
foreach lane {0 1} {
  lappend column_x [snap $x $site_width]
  set x [expr {$x + $macro_width + $pin_channel}]
  lappend column_x [snap $x $site_width]
  set x [expr {$x + $macro_width + $lane_gap}]
}
set macro_block_width [expr {[lindex $column_x end] + $macro_width}]

# The upper row starts on a multiple of 2.16 um, which is both a row height (0.27) and an
# M4 pitch (0.048) multiple, so its pins line up with the lower row's.
set upper_row_y [snap [expr {$macro_height + $macro_street}] 2.16]
set macro_block_height [expr {$upper_row_y + $macro_height}]

# core size
# The north band (search, lock, shifter) and the east strip (output registers, BIST, pins) get
# the same depth. Utilization counts the standard cells, taps included, and the macros against
# the core (scripts/targets/utilization.py on the final database, check_floorplan.py on the
# placed one). The flops become their scan twins before global placement (flow/common/scan_swap.tcl),
# so the twins' extra width is counted here. After that the flow adds taps, the clock tree, hold,
# repair and long-wire buffers: 679 um2 in pair-pdn-7 (its final database at 9,767 um2 against
# 3,096 um2 of synthesized cells, 374 um2 of scan twins and 5,618 um2 of macros). The core is
# sized for 54% at the final stage with that growth, which puts the placed design at about 50%:
# both within the target of 53% (+-2 at the final stage, +-3 when placed). Sized for 53% at
# placement, as before, the final database of pair-pdn-7 came to 59.3%.
set final_utilization 0.54
set post_synthesis_growth 679.0
set twin_growth 0.0
foreach inst [$block getInsts] {
  set twin [scan_twin_master [[$inst getMaster] getName]]
  if {$twin ne ""} {
    set twin_master [[ord::get_db] findMaster $twin]
    set master [$inst getMaster]
    set twin_growth [expr {$twin_growth + ([$twin_master getWidth] * [$twin_master getHeight] - \
      [$master getWidth] * [$master getHeight]) / double($dbu * $dbu)}]
  }
}
set final_area [expr {$cell_area + $twin_growth + $post_synthesis_growth + $macro_area}]
set core_area [expr {$final_area / $final_utilization}]
set sum [expr {$macro_block_width + $macro_block_height}]
set product [expr {$macro_block_width * $macro_block_height - $core_area}]
set band_depth [expr {(-$sum + sqrt($sum * $sum - 4.0 * $product)) / 2.0}]
set core_width [snap [expr {$macro_block_width + $band_depth}] [expr {8 * $site_width}]]
set core_height [snap [expr {$macro_block_height + $band_depth}] [expr {2 * $row_height}]]
puts [format "floorplan: cells %.1f um2, scan twins %.1f um2, later growth %.1f um2, macros %.1f um2, band depth %.2f um, core %.3f x %.3f um, utilization %.3f at synthesis, %.3f placed, %.3f final" \
  $cell_area $twin_growth $post_synthesis_growth $macro_area $band_depth $core_width $core_height \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {($cell_area + $twin_growth + $macro_area) / ($core_width * $core_height)}] \
  [expr {$final_area / ($core_width * $core_height)}]]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $place_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# macro placement
foreach entry $macros {
  lassign $entry inst lane column
  set physical_column [expr {2 * $lane + $column % 2}]
  set x [expr {$core_margin + [lindex $column_x $physical_column]}]
  set y [expr {$core_margin + ($column < 2 ? 0.0 : $upper_row_y)}]
  set orientation [expr {$physical_column % 2 == 0 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# rows and taps
# Rows stop a halo short of each macro. The lane gap is narrower than two halos, so it gets no row.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# street blockages
# The street over each macro column carries the read data, address and clock trunk. Only
# repair buffers may go there, so the placer leaves it for the wires. The pin channels stay open.
foreach x $column_x {
  set x [expr {$core_margin + $x}]
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x * $dbu)}] [expr {round(($core_margin + $macro_height) * $dbu)}] \
    [expr {round(($x + $macro_width) * $dbu)}] [expr {round(($core_margin + $upper_row_y) * $dbu)}]]
  $blockage setSoft
}

# power grid
# The grid is built before the pins, so that the north-edge M5 pins can keep clear of its straps.
source [file dirname [info script]]/pdn.tcl

# M5 strap spans, in um, from the supply nets' special wires
set m5_straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      if {[[$sbox getTechLayer] getName] ne "M5"} {
        continue
      }
      lappend m5_straps [list [expr {[$sbox xMin] / double($dbu)}] [expr {[$sbox xMax] / double($dbu)}]]
    }
  }
}
if {[llength $m5_straps] == 0} {
  error "the power grid has no M5 straps"
}

# An M5 pin (0.024 um wide) keeps 0.1 um from every strap edge. The first cut put 43 north-edge
# pins on or against the straps, which the router cannot move (61 markers after detailed route).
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

# pins
# Lane inputs enter on the north edge over their own lane's macro columns (M5). Every other
# pin is on the spine-facing east edge (M4), with the clock in the middle, the read bus and
# read address between it and the street, and status, BIST and scan above it.
proc place_pin_row {pins edge from to} {
  global die_width die_height
  set count [llength $pins]
  set step [expr {($to - $from) / double(max($count, 1))}]
  set position [expr {$from + $step / 2.0}]
  if {$edge eq "north"} {
    # M5 tracks clear of the straps, spread evenly over the span by index
    set tracks {}
    for {set x [expr {0.012 + 0.048 * ceil(($from - 0.012) / 0.048)}]} {$x < $to} {set x [expr {$x + 0.048}]} {
      if {[m5_track_free $x]} {
        lappend tracks $x
      }
    }
    if {[llength $tracks] < 2 * $count} {
      error "north edge from $from to $to has [llength $tracks] free M5 tracks for $count pins"
    }
    set index 0
    foreach pin $pins {
      set x [lindex $tracks [expr {int(($index + 0.5) * [llength $tracks] / double($count))}]]
      place_pin -pin_name [get_full_name $pin] -layer M5 -location [list $x $die_height] -pin_size {0.024 0.2}
      incr index
    }
    return
  }
  foreach pin $pins {
    set y [expr {0.012 + 0.048 * round(($position - 0.012) / 0.048)}]
    place_pin -pin_name [get_full_name $pin] -layer M4 -location [list $die_width $y] -pin_size {0.2 0.024}
    set position [expr {$position + $step}]
  }
}

proc ports_by_bit {pattern} {
  return [lsort -command compare_bits [get_ports -quiet $pattern]]
}
proc compare_bits {a b} {
  regexp {\[(\d+)\]} [get_full_name $a] -> bit_a
  regexp {\[(\d+)\]} [get_full_name $b] -> bit_b
  return [expr {$bit_a - $bit_b}]
}

foreach lane {0 1} {
  set x_low [lindex $column_x [expr {2 * $lane}]]
  set x_high [expr {[lindex $column_x [expr {2 * $lane + 1}]] + $macro_width}]
  set lane_pins {}
  foreach port [ports_by_bit lane_data*] {
    regexp {\[(\d+)\]} [get_full_name $port] -> bit
    if {$bit / 128 == $lane} {
      lappend lane_pins $port
    }
  }
  lappend lane_pins [get_ports "lane_valid\[$lane\]"]
  place_pin_row $lane_pins north [expr {$core_margin + $x_low}] [expr {$core_margin + $x_high}]
}

set clock_y [expr {0.012 + 0.048 * round(($die_height / 2.0 - 0.012) / 0.048)}]
place_pin_row [get_ports clk] east [expr {$clock_y - 0.024}] [expr {$clock_y + 0.024}]
place_pin_row [concat [ports_by_bit rd_data*] [get_ports rd_valid]] east 1.0 [expr {$clock_y - 6.0}]
place_pin_row [concat [get_ports part_reset] [get_ports mem_phase] [get_ports rd_en] [ports_by_bit rd_addr*]] \
  east [expr {$clock_y - 6.0}] [expr {$clock_y - 1.0}]
set status_pins {}
foreach pattern {frame_lock* mf_lock* wr_pos* wr_word* lane_iid* bist_start bist_busy bist_done bist_fail* scan_en scan_mode scan_in* scan_out*} {
  set status_pins [concat $status_pins [ports_by_bit $pattern]]
}
place_pin_row $status_pins east [expr {$clock_y + 1.0}] [expr {$die_height - 1.0}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins without a place: $unplaced"
}

# tie cells
repair_tie_fanout -separation 5 [lindex [get_lib_pins */$tie_low_cell/L] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */$tie_high_cell/H] 0]

write_db $block_dir/floorplan.odb
