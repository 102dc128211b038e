# Flops to their scan twins, before global placement, at both levels
#
# SDFHx1 is 1.35 um wide against DFFHQNx1's 1.08 um. Swapped after placement, the twins grew the
# flop-dense south-west corner of the top's spine from 72% to 90% of its area (top-route-9's place
# and scan databases, x = 298 to 318 um, y = 0 to 21 um), and with the tree and the hold buffers to
# 100%, where 5,535 of its 6,515 router markers lay. Swapped before global placement, the placer
# spreads their true area, and the partition's placed design counts it in its utilization. SE and
# SI stay unconnected until the scan stage stitches the chains.
#
# The top's reset synchronizers' two stages clear asynchronously and stay out of the chains. Every
# other flop is rebuilt under its own name as its scan twin. The twin keeps the flop's drive and
# threshold flavour.

# the scan twin of a flop master, or "" for a master that has none
proc scan_twin_master {master_name} {
  if {[regexp {^DFFHQNx([12])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
    return SDFHx${drive}_ASAP7_75t_$flavour
  }
  return ""
}

proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set twin [scan_twin_master $master_name]
    if {$twin eq ""} {
      if {[regexp {^(DFF|DLL|DHL|SDF)} $master_name] && ![string match "*u_reset_sync*" [$inst getName]]} {
        error "flop [$inst getName] ($master_name) has no scan twin"
      }
      continue
    }
    if {[string match "*u_reset_sync*" [$inst getName]]} {
      error "reset synchronizer [$inst getName] is a $master_name, which the swap would take"
    }
    set name [$inst getName]
    set master [$db findMaster $twin]
    set group [$inst getGroup]
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set connections {}
    foreach pin {CLK D QN} {
      lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $flop setOrient $orient
      $flop setLocation $x $y
      $flop setPlacementStatus $status
    }
    # The twin keeps the flop's place in a region (the top's spine).
    if {$group ne "NULL"} {
      $group addInst $flop
    }
    foreach {pin net} $connections {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    incr count
  }
  return $count
}
