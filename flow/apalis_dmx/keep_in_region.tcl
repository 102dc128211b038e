# Apalis-DMX top: the spine's cells back inside the spine region before legalization

# The repair keeps a resized cell's centre, so a wider cell near the region's edge can stand partly
# outside it: top-route-13's setup repair made three BUFx2 of the spine at the west edge BUFx12f
# and BUFx8, 0.17 and 0.22 um west of the region (u_spine/_13092_, _13089_, _13088_). The
# legalizer's diamond search for a group cell is bounded by the region and found no site for them;
# it then gives up the whole group and places all 80,474 cells from the region's corners, which
# ended in DPL-0017 on a cell far from the three. Every movable member of the spine group is moved
# inside the region's box, on the site grid, first.
proc keep_in_region {} {
  set block [ord::get_db_block]
  set region [$block findRegion spine]
  if {$region eq "NULL"} {
    return
  }
  set group [$block findGroup spine]
  set box [lindex [$region getBoundaries] 0]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set origin_x [lindex [$row getOrigin] 0]
  # first and last site origins wholly inside the box
  set west [expr {$origin_x + int(ceil(([$box xMin] - $origin_x) / double($site_width))) * $site_width}]
  set moved 0
  foreach inst [$group getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set east [expr {$origin_x + int(floor(([$box xMax] - $width - $origin_x) / double($site_width))) * $site_width}]
    set inside_x [expr {min(max($x, $west), $east)}]
    if {$inside_x != $x} {
      $inst setLocation $inside_x $y
      incr moved
    }
  }
  puts "moved $moved cells of the spine group inside its region"
}
