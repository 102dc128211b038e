# Apalis-DMX top repeaters on the west ports

# The AHB, reset and test ports sit on the west edge, about 290 um from the spine, and their nets
# cross both west partitions on M6 and M7, where no cell can stand. Unbuffered, scan_in[7] reached
# the spine 256.8 ps late at global route (top-route-5). Each such net gets a repeater in the west
# margin and in each of the two channels on its way, on the port's row, so that no stretch of wire
# is longer than one partition. The clocks have trunks of their own.
proc insert_west_repeaters {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
  set row_height [expr {round(0.27 * $dbu)}]
  set gap [expr {round(1.0 * $dbu)}]
  set columns [list $gap]
  foreach name {u_pair_0 u_pair_1} {
    lappend columns [expr {[[[$block findInst $name] getBBox] xMax] + $gap}]
  }
  set west_limit [[[$block findInst u_pair_0] getBBox] xMin]

  set repeated 0
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set net [$bterm getNet]
    if {$port in {clk hclk} || $net eq "NULL" || [[$bterm getBBox] xMax] > $west_limit} {
      continue
    }
    set iterms [$net getITerms]
    if {![llength $iterms]} {
      continue
    }
    set tied 0
    foreach iterm $iterms {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      continue
    }
    set label [string map {[ _ ] ""} $port]
    set y [expr {([[$bterm getBBox] yMin] / $row_height) * $row_height}]
    set far_net [odb::dbNet_create $block west_${label}_net]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $far_net
    }
    # An input runs from the port east to its loads, an output from its driver west to the port.
    if {[$bterm getIoType] eq "INPUT"} {
      set order {0 1 2}
      set from_net $net
      set end_net $far_net
    } else {
      set order {2 1 0}
      set from_net $far_net
      set end_net $net
    }
    foreach index $order {
      set buffer [odb::dbInst_create $block $master west_${label}_repeater_$index]
      if {$index == [lindex $order end]} {
        set to_net $end_net
      } else {
        set to_net [odb::dbNet_create $block west_${label}_net_$index]
      }
      [$buffer findITerm A] connect $from_net
      [$buffer findITerm Y] connect $to_net
      $buffer setLocation [lindex $columns $index] $y
      $buffer setPlacementStatus PLACED
      set from_net $to_net
    }
    incr repeated
  }
  puts "repeaters: $repeated west port nets with three repeaters each"
}
