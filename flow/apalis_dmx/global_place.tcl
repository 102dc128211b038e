# Apalis-DMX top global placement with port buffers

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/scan_swap.tcl

read_timing_views
read_physical_views
read_partition_views
read_db $top_dir/floorplan.odb
read_sdc $sdc_file
set_parasitics_estimate
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# scan twins
puts "global_place: [swap_scan_flops] spine flops swapped to their scan twins"

# port buffers
# In func the scan_out ports are constant (scan_mode is 0), and buffer_ports passes constant ports
# by: all 24 met their scan_mode gates with no buffer (port_buffers in top-signoff-4 and -5). The
# case analysis on scan_mode is lifted while it runs; on the floorplan of top-place-15 it then
# buffers all 24 (none before).
unset_case_analysis [get_ports scan_mode]
buffer_ports -buffer_cell $buffer_cell
set_case_analysis 0 [get_ports scan_mode]

# ODU output buffers
# The global placer took 590 of the 1,073 ODU output buffers more than 10 um from their pins, up
# to 80 um, out of the crowded south band (top-route-11's placement), so each such output ran along
# the band and back: odu_data[987]'s buffer stood 56 um east of its pin, and the output missed
# setup by 836 ps (top-signoff-4). Each buffer is fixed under its pin in the three rows along the
# south edge, three pins' pitch apart in a row, once global placement is done, and the legalizer
# makes room for them. They are not dont_touch, since repair must be free to buffer the net from
# the inverter (RSZ-3006 stops repair_design at a dont_touch load). Fixed before global placement
# (top-place-14), they left the top-level region with almost nothing to spread, the placer's
# routability mode took its congestion snapshot at the first iteration, before the spine had
# spread, inflated the spine by 43%, found no density for it and went back to the plain
# placement: the global route then met 3,436 overflows after three extra iterations, most of
# them in the GMP decoder at x = 380 to 420 um (top-route-12, stopped), against 108 with the
# buffers fixed after the placer (top-gpvar-1).
proc place_odu_output_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < round(1.0 * $dbu)} {
      lappend rows $row
    }
  }
  set row_level {}
  foreach row $rows {
    lappend row_level [list $row [[$row getBBox] yMin]]
  }
  set levels [lsort -unique -integer [lmap item $row_level {lindex $item 1}]]
  if {[llength $levels] < 3} {
    error "global_place: [llength $levels] rows along the south edge for the ODU output buffers"
  }
  # occupied spans per row level, from the cells already fixed there (taps)
  array set taken {}
  foreach level $levels {
    set taken($level) {}
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    foreach level $levels {
      if {[$box yMin] <= $level && [$box yMax] > $level} {
        lappend taken($level) [list [$box xMin] [$box xMax]]
      }
    }
  }
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[string match odu_* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
      set box [$bterm getBBox]
      lappend pins [list $bterm [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  set placed 0
  set moved 0
  foreach item [lsort -integer -index 1 $pins] {
    lassign $item bterm pin_x
    set buffer NULL
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "NULL"} {
      error "global_place: no output buffer on [$bterm getName]"
    }
    set width [[$buffer getMaster] getWidth]
    set done 0
    for {set shift 0} {$shift <= 40 && !$done} {incr shift} {
      foreach level [lrange $levels 0 2] {
        set row [lindex [lsearch -inline -index 1 -integer $row_level $level] 0]
        set row_box [$row getBBox]
        set site [[$row getSite] getWidth]
        set origin [lindex [$row getOrigin] 0]
        set x [expr {$origin + round(($pin_x - $width / 2.0 - $origin) / $site) * $site + $shift * $site}]
        if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
          continue
        }
        set free 1
        foreach span $taken($level) {
          lassign $span low high
          if {$x < $high && $x + $width > $low} {
            set free 0
            break
          }
        }
        if {$free} {
          $buffer setOrient [$row getOrient]
          $buffer setLocation $x $level
          $buffer setPlacementStatus FIRM
          lappend taken($level) [list $x [expr {$x + $width}]]
          incr placed
          if {$shift > 0} {
            incr moved
          }
          set done 1
          break
        }
      }
    }
    if {!$done} {
      error "global_place: no free site under [$bterm getName]"
    }
  }
  puts "global_place: $placed ODU output buffers fixed under their pins, $moved of them shifted east of the pin by up to 40 sites"
}

# south corners
# The rows of flops behind u_pair_1's east pins meet the ODU output flops along the south edge in
# the spine's south-west corner. Placed at 85% there (top-route-9 at 72%, 100% after the scan
# twins, the tree and the hold buffers), it held 5,535 of that route's 6,515 router markers. A
# partial blockage holds the global placer to half of the corner's sites. The legalizer and the
# later stages ignore it, so it is taken out again after global placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_box [lindex [[$block findRegion spine] getBoundaries] 0]
# The south-east corner is its mirror: u_pair_2's west pins face the spine there, and with only the
# south-west corner held, top-route-11's placement reached 80 to 100% at x 400 to 420 um, y 0 to
# 20 um, where 2,707 of its 4,750 router markers stood, so it is held the same way.
set corner_width [expr {round(26.0 * $dbu)}]
set corner_height [expr {round(25.0 * $dbu)}]
set corner_blockages [list \
  [odb::dbBlockage_create $block [$spine_box xMin] [$spine_box yMin] \
    [expr {[$spine_box xMin] + $corner_width}] [expr {[$spine_box yMin] + $corner_height}]] \
  [odb::dbBlockage_create $block [expr {[$spine_box xMax] - $corner_width}] [$spine_box yMin] \
    [$spine_box xMax] [expr {[$spine_box yMin] + $corner_height}]]]
foreach corner_blockage $corner_blockages {
  $corner_blockage setMaxDensity 50.0
}

# trib_slots band
# The register block drives the 256 trib_slots nets from the spine's north-west corner, and the
# GMP decoder's lane selection (1,455 AO cells, about 11 loads per net) sat in a band 12 um tall
# under the north edge from x 304 to 362 um (top-place-17). The bus ran east through that band, and
# the detailed router left 78 of top-route-16's 83 markers and all but 2 of the ECO pass's 545 in
# two clusters of those cells (x 322 to 330 and 354 to 360 um, y 130 to 138 um), where the cells
# stood abutted at 100% inside 4 um bins at 35 to 60%. A partial blockage holds the global placer
# to 45% of the band's sites, so that the selection spreads south and the bus gets more height.
set band_width [expr {round(76.0 * $dbu)}]
set band_height [expr {round(16.0 * $dbu)}]
set band_blockage [odb::dbBlockage_create $block [$spine_box xMin] [expr {[$spine_box yMax] - $band_height}] \
  [expr {[$spine_box xMin] + $band_width}] [$spine_box yMax]]
$band_blockage setMaxDensity 45.0
lappend corner_blockages $band_blockage

# global placement
# Placement is driven by wire length and routability alone. The timing-driven mode kept 2,377 of
# its buffers, which join no group, so the legalizer put them outside the spine's region, in the
# channels and the east margin, and spine paths ran out to them and back (-3.0 ns at placement).
# The spine's group holds about 70% of its free area with the padding, so the placer raises its
# target above 0.55 (GPL-0302), and its routability mode raised it further with each inflation,
# to 0.98 at the snapshot it kept (GPL-0057, top-place-18). Cells then packed to 86 to 100% in
# 4 um bins beside bins of 10 to 30%, and 97 of the 174 markers of top-eco-6 lay in one such
# stretch in the spine's south-west corner (x 320 to 340 um, y 0 to 24 um). The routability
# mode's density is held to 0.80.
global_placement -routability_driven -density 0.55 -pad_left 1 -pad_right 1 -routability_max_density 0.80
place_odu_output_buffers
foreach corner_blockage $corner_blockages {
  odb::dbBlockage_destroy $corner_blockage
}

record_settings
write_db $top_dir/global_place.odb
