# Timing ECO on a routed database, shared by both levels
#
# The caller has loaded the timing views, read the routed database and the SDC with the tree built.
# Repair runs on extracted parasitics, and every signal net is routed again. A second pass then
# repairs hold and slew on the parasitics of the new route, and only the nets that it touched are
# routed again, incrementally in the same session.

# input ports that case analysis holds in the loaded constraints
proc held_input_ports {} {
  set held {}
  foreach port [all_inputs] {
    if {[sta::pin_case_logic_value [sta::get_port_pin $port]] ne "X"} {
      lappend held [get_full_name $port]
    }
  }
  return $held
}

# port buffers
# Sign-off wants a buffer at every switching input port. A port that drives only buffers keeps
# them, and clocks and the given held ports get none.
proc buffer_logic_inputs {{held_ports {}}} {
  global buffer_cell
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set skipped $held_ports
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend skipped [get_full_name $source]
    }
  }

  set count 0
  set buffered {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [lsearch -exact $skipped $name] >= 0} {
      continue
    }
    set loads {}
    set unbuffered 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
        if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
          set unbuffered 1
        }
      }
    }
    if {!$unbuffered} {
      continue
    }

    set buffer [odb::dbInst_create $block $master "port_buffer_$count"]
    set output [odb::dbNet_create $block "port_buffer_${count}_y"]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buffered $name
    incr count
  }
  puts "eco: $count inputs buffered at their pins: [join $buffered {, }]"
}

# step times
proc eco_step {step} {
  global eco_clock
  set now [clock milliseconds]
  if {[info exists eco_clock]} {
    puts [format "eco: %s %.1f s" $step [expr {($now - $eco_clock) / 1000.0}]]
  }
  set eco_clock $now
}

# placement of every instance, and the terminals and guides of every net
proc placement_state {} {
  set block [ord::get_db_block]
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set terminals [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    set guides [$net getGuides]
    set extent 0
    foreach guide $guides {
      set extent [expr {$extent + [[$guide getBox] dx] + [[$guide getBox] dy]}]
    }
    dict set terminals [$net getName] [list [lsort $pins] [llength $guides] $extent]
  }
  return [list $places $terminals]
}

# extracted parasitics
# The kit has one set of extraction rules, so both corners read the same file.
proc read_extracted {reports name} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file join $reports $name.spef]
  write_spef $spef
  read_spef $spef
  utl::redirectFileBegin $reports/$name.txt
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  utl::redirectFileEnd
  puts "eco: $name [exec cat $reports/$name.txt | tr "\n" " "]"
}

# hold in scan shift
# Shift leaves scan_en free, so the chain hops are timed there too. The functional SDC is read
# again afterwards.
proc repair_shift_hold {} {
  global sdc_file
  unset_case_analysis [get_ports scan_en]
  read_sdc [file join [file dirname $sdc_file] shift.sdc]
  repair_timing -hold -hold_margin 15
  read_sdc $sdc_file
}

# cells on clock nets
# Every cell on a clock net, tree cell or register, is held in place while an incremental pass
# repairs, so that the clock nets keep the wires that the repair sees. The held cells are returned.
proc hold_clock_cells {} {
  set held_cells {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held_cells $inst
      }
    }
  }
  return $held_cells
}

# one incremental pass
# The caller has read the extracted parasitics of the routed database. The repair script runs
# inside an incremental global route and the legalizer after it; then every net whose terminals,
# guides or cells changed loses its wire, and the detailed router routes those nets again while
# the others keep theirs.
# global route that goes on where a few edges stay over capacity
# pair-pdn-9's ECO put in 2,701 hold buffers, and its fresh global route of every net ended with
# 5 edges one track over in lane 1's pin channel (x 72 to 85 um, y 40 to 42 um), two of them at
# capacity 0 on the way to an SRAM address pin (GRT-0116), where the route stage had none. The
# detailed router then has to clear them, and its marker count is what sign-off judges; the
# congested edges are counted here and named in the report file.
proc eco_global_route {report args} {
  file delete -force $report
  global_route {*}$args -allow_congestion -congestion_report_file $report
  set edges 0
  if {[file exists $report]} {
    set channel [open $report]
    while {[gets $channel line] >= 0} {
      if {[string match "violation type:*" [string trim $line]]} {
        incr edges
      }
    }
    close $channel
  }
  puts "eco: global route left $edges congested edges ([file tail $report])"
}

proc eco_incremental_pass {reports pass repair legalizer {route_options {}}} {
  set block [ord::get_db_block]
  lassign [placement_state] places_before terminals_before
  set held_cells [hold_clock_cells]
  global_route -start_incremental
  uplevel 1 $repair
  uplevel 1 $legalizer
  eco_global_route $reports/eco_congestion_pass$pass.rpt -end_incremental
  foreach inst $held_cells {
    $inst setPlacementStatus PLACED
  }
  eco_step "repair of pass $pass"

  # touched nets
  # The incremental global route takes the wires off the nets that it routed again. Any other
  # net whose terminals, guides or cells changed loses its wire here.
  lassign [placement_state] places_after terminals_after
  set touched 0
  set kept 0
  set kept_clock 0
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      incr unrouted
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $terminals_before $name]
                       || [dict get $terminals_before $name] ne [dict get $terminals_after $name]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        set inst [[$iterm getInst] getName]
        if {![dict exists $places_before $inst]
            || [dict get $places_before $inst] ne [dict get $places_after $inst]} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      odb::dbWire_destroy $wire
      incr touched
    } else {
      incr kept
      if {[$net getSigType] eq "CLOCK"} {
        incr kept_clock
      }
    }
  }
  puts "eco: pass $pass: $unrouted nets without wires, $touched more to route again, $kept keep their wires ($kept_clock clock nets)"
  if {$unrouted + $touched == 0} {
    puts "eco: pass $pass changed nothing"
    return
  }
  detailed_route -output_drc $reports/eco_drc_pass$pass.rpt -verbose 1 {*}$route_options
  eco_step "detailed route of pass $pass"
  eco_checkpoint $pass
}

# A routed pass is saved, so that a session stopped in a later pass can go on from it
# (ECO_RESUME_PASS, below); the checkpoints are working files of this stage only.
proc eco_checkpoint {pass} {
  global block_dir
  write_db $block_dir/eco_pass$pass.odb
}

# ECO_RESUME_PASS=N starts the stage from the checkpoint of pass N of a session with the same
# inputs, which had stopped later; it is a recovery aid for a run by hand and is not stamped.
proc eco_resume_pass {} {
  if {[info exists ::env(ECO_RESUME_PASS)] && $::env(ECO_RESUME_PASS) ne ""} {
    return $::env(ECO_RESUME_PASS)
  }
  return 0
}

# detoured nets
# repair_design judges a routed net's slew on the placement estimate, so a net whose route took a
# detour keeps its slew (gen_lane[1].u_lane/_1825_ in pair-pdn-5: 40 fF of wire between cells 56 um
# apart, 534 ps at its load). Each load pin over the limit on the extracted parasitics gets a buffer
# midway between its driver and itself, and both halves are routed again.
proc buffer_detours {limit cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # The loads are all listed before the first buffer goes in, so that no timing update, and with
  # it no incremental global route of a net half changed, runs between two insertions: in
  # pair-pdn-8 such an update stopped the detour pass with GRT-0183 (heap underflow in the 3D maze
  # route) on a net of the third pass.
  set loads {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" || [get_property $pin slew_max] <= $limit} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      continue
    }
    set load [sta::sta_to_db_pin $pin]
    set driver [sta::sta_to_db_pin [lindex $drivers 0]]
    lassign [$load getAvgXY] found load_x load_y
    lassign [$driver getAvgXY] found driver_x driver_y
    set x [expr {($load_x + $driver_x) / 2.0 / $dbu}]
    set y [expr {($load_y + $driver_y) / 2.0 / $dbu}]
    lappend loads [list [get_full_name $pin] [get_full_name $net] $x $y]
  }
  set count 0
  foreach load $loads {
    lassign $load pin net x y
    insert_buffer -buffer_cell $cell -net $net -load_pins [get_pins $pin] -location [list $x $y] \
      -buffer_name detour_buffer_$count -net_name detour_net_$count
    incr count
  }
  puts "eco: $count loads over $limit ps buffered midway"
}

# number of passes: the first routes every net again, each later one only the touched nets
set eco_passes [expr {[info exists ::env(ECO_PASSES)] ? $::env(ECO_PASSES) : 4}]

# Repair buffers a wire longer than this (um). The read address left the spine's strip for lane
# 0's collars on one BUFx12 over 80 um of M2 and M3 wire, 6.3 kohm and 163 ps (pair-pdn-3).
set eco_max_wire_length 60

proc eco_repair {reports} {
  global vt_flavours fill_cells sdc_file
  set block [ord::get_db_block]
  set fillers {}
  foreach vt $vt_flavours {
    foreach cell $fill_cells {
      lappend fillers [regsub {_L$} $cell _$vt]
    }
  }
  eco_step start

  define_process_corner -ext_model_index 0 X
  set resume [eco_resume_pass]
  if {$resume == 0} {
    read_extracted $reports eco_before
    eco_step extraction

    # The fillers go back only after the last detailed route, so that the second pass has room
    # for its buffers.
    remove_fillers

    # The switching ports are found with shift's constraints, in which only scan_mode is held.
    unset_case_analysis [get_ports scan_en]
    read_sdc [file join [file dirname $sdc_file] shift.sdc]
    set held_ports [held_input_ports]
    read_sdc $sdc_file
    buffer_logic_inputs $held_ports

    global eco_max_wire_length
    repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $eco_max_wire_length
    repair_timing -setup -repair_tns 100
    repair_timing -hold -hold_margin 15
    repair_shift_hold
    repair_timing -setup -repair_tns 100
    detailed_placement
    eco_step repair

    # every signal wire again
    # A router patch of only the touched nets read back from the database failed its connectivity
    # check on kept wires, so every signal net is routed again from a fresh global route.
    set routed 0
    foreach net [$block getNets] {
      if {[$net isSpecial]} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr routed
      }
    }
    puts "eco: $routed nets to route again"
    eco_global_route $reports/eco_congestion.rpt
    eco_step "global route"
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
    eco_step "detailed route"
    eco_checkpoint 1
  } else {
    # a fresh global route of every net gives the incremental passes their grid; wires are kept
    puts "eco: resumed from the checkpoint of pass $resume"
    eco_global_route $reports/eco_congestion_resume.rpt
  }

  # incremental passes
  # The fresh route moves the clock arrivals, so slew, hold and setup are repaired again on its
  # own parasitics, and only the nets that each repair touched are routed again. The nets that a
  # pass changes are repaired on estimates, so the next pass repairs them on their wires.
  global eco_passes
  for {set pass [expr {max(2, $resume + 1)}]} {$pass <= $eco_passes} {incr pass} {
    read_extracted $reports eco_routed_[expr {$pass - 1}]
    eco_step extraction
    # A pin swap on a routed net leaves it to the placement estimate until the router takes it
    # again, which read 36 ps faster than the wire of rd_addr[6] into lane 0's collars
    # (pair-pdn-3), so these passes swap no pins.
    eco_incremental_pass $reports $pass {
      repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $eco_max_wire_length
      repair_timing -hold -hold_margin 15
      repair_shift_hold
      repair_timing -setup -repair_tns 100 -skip_pin_swap
    } detailed_placement
  }

  # The last pass buffers the detoured nets, 20 ps inside the slew limit of sign-off.
  set pass [expr {$eco_passes + 1}]
  read_extracted $reports eco_routed_$eco_passes
  eco_step extraction
  eco_incremental_pass $reports $pass {
    buffer_detours 300 BUFx4f_ASAP7_75t_R
  } detailed_placement

  filler_placement $fillers
  global_connect
  check_placement -verbose
}
