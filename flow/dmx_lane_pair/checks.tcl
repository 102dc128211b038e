# Lane-pair checks on the globally placed partition

source [file dirname [info script]]/setup.tcl

read_timing_views
read_db $block_dir/global_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# constraints
# Every object that the SDC names must exist, and every endpoint must be constrained.
utl::teeStringBegin
read_sdc $sdc_file
set sdc_messages [utl::teeStringEnd]
foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found} $line]} {
    lappend failures "constraint matches nothing: $line"
  }
}
set_parasitics_estimate
# The flops are scan twins from global placement on, and their SE and SI pins stay unconnected
# until the scan stage stitches the chains, so those pins, and only while they have no net, are
# no unconstrained endpoints here.
proc unstitched_scan_pin {name} {
  set block [ord::get_db_block]
  if {![regexp {^(.*)/(SE|SI)$} $name -> inst_name pin_name]} {
    return 0
  }
  # The database escapes the brackets of bus names that check_setup prints plain.
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
    return 0
  }
  return [expr {[[$inst findITerm $pin_name] getNet] eq "NULL"}]
}
utl::teeStringBegin
set setup_clean [check_setup -verbose]
set setup_messages [utl::teeStringEnd]
if {!$setup_clean} {
  set kept {}
  set unstitched 0
  set in_endpoints 0
  foreach line [split $setup_messages "\n"] {
    if {[regexp {unconstrained endpoints} $line]} {
      set in_endpoints 1
      continue
    }
    if {$in_endpoints && [regexp {^\s+(\S+)$} $line -> name]} {
      if {[unstitched_scan_pin $name]} {
        incr unstitched
        continue
      }
      lappend kept $line
      continue
    }
    set in_endpoints 0
    if {[string trim $line] ne ""} {
      lappend kept $line
    }
  }
  puts "checks: $unstitched unconstrained SE and SI pins of scan flops not yet stitched"
  if {[llength $kept] > 0} {
    lappend failures "check_setup reports problems:\n[join $kept \n]"
  }
}

# macros
# Each macro must be fixed inside the core, on the site columns with its M4 pins on track, clear of the others, and in
# its column's orientation: MY west of its lane's pin channel and R0 east of it.
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_low y_low x_high y_high
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {$x_low < [$core xMin] || $y_low < [$core yMin] || $x_high > [$core xMax] || $y_high > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {$x_low % round(0.054 * $dbu) != 0 || $y_low % round(0.048 * $dbu) != 0} {
    lappend failures "macro $name is off the site columns or its pins are off the M4 tracks"
  }
  regexp {sram_l(\d+)_c(\d+)} $name -> lane column
  set expected [expr {$column % 2 == 0 ? "MY" : "R0"}]
  if {[$inst getOrient] ne $expected} {
    lappend failures "macro $name is [$inst getOrient], expected $expected"
  }
  foreach other $macro_boxes {
    lassign $other other_name ox_low oy_low ox_high oy_high
    if {$x_low < $ox_high && $ox_low < $x_high && $y_low < $oy_high && $oy_low < $y_high} {
      lappend failures "macros $name and $other_name overlap"
    }
  }
  lappend macro_boxes [list $name $x_low $y_low $x_high $y_high]
}
if {[llength $macro_boxes] != 8} {
  lappend failures "expected 8 macros, found [llength $macro_boxes]"
}

# supplies
# Every cell and macro supply pin must sit on VDD or VSS, and both grids must reach them
# once the cells are legal (below).
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  lappend failures "$unconnected supply pins are unconnected"
}

# legality
# The global placement is legalised in this session only, to show that it can be.
detailed_placement
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

foreach failure $failures {
  puts "checks: FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "checks: fail ([llength $failures])"
  exit 1
}
puts "checks: pass"
