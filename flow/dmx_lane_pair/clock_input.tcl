# Lane-pair clock input buffer on the ECO's routed database (a trial; not part of the build)
#
# Not in the Makefile: on pair-pdn-9's ECO database it placed the buffer (133.488, 66.690 um), but
# its detailed route stopped on DRT-1231 at a scan-enable pin far from the change, and after that
# net's wire was taken off and the router ran again it left 41 markers (runs/dmx_lane_pair_pdn.rst).
# Run by hand: BLOCK_DIR=build/dmx_lane_pair SDC_FILE=constraints/dmx_lane_pair/func.sdc
#   openroad -no_init -exit flow/dmx_lane_pair/clock_input.tcl   (writes clock_input.odb)
#
# The clk pin lies on the east edge (x 137.9 um, y 66.7 um), and the tree's three roots (the
# register tree's, the clock gates' and the macro branch's) stand 34 to 67 um west of it. The top's
# port driver (BUFx4, as the SDC sets it) then saw 41.7 fF on the pin's net, and sign-off read
# 329.8 ps of slew at clkbuf_0_clk/A and 321.4 ps at clkbuf_regs_0_clk/A at SS against the 320 ps
# limit (pair-pdn-9). One BUFx12 beside the pin now takes the clock from it and drives the three
# roots; it delays every register and macro of the partition alike, so the skew stays, and the
# timing views carry the new latency to the top.
# Only the clock net and the new buffer's net are routed again (flow/common/eco.tcl,
# eco_incremental_pass); every other wire is kept.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/eco.tcl

read_timing_views
read_db $block_dir/eco.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_parasitics_estimate
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
# the ECO's reserve on the vertical layers (flow/dmx_lane_pair/eco.tcl)
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M5 0.15

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $block_dir/reports
file mkdir $reports
define_process_corner -ext_model_index 0 X

set port [$block findBTerm clk]
set clock_net [$port getNet]
set roots {}
foreach iterm [$clock_net getITerms] {
  lappend roots "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
if {[llength $roots] == 0} {
  error "clock_input: nothing on the clk net"
}
set box [$port getBBox]
set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
set core [$block getCoreArea]
set x [expr {min($port_x, [$core xMax] / double($dbu)) - 4.0}]
puts "clock_input: clk pin at ($port_x, $port_y) um drives [llength $roots] roots: $roots"

set fillers {}
foreach vt $vt_flavours {
  foreach cell $fill_cells {
    lappend fillers [regsub {_L$} $cell _$vt]
  }
}
remove_fillers
# The incremental route of the pass needs a global route of the whole design to start from.
eco_global_route $reports/clock_input_congestion.rpt

proc insert_clock_input {} {
  global roots x port_y block
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net clk -load_pins [get_pins $roots] \
    -location [list $x $port_y] -buffer_name clock_input_buffer -net_name clock_input_net
  foreach net [$block getNets] {
    if {[string match clock_input_net* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  # Two free sites on each side: placed against a register, the buffer left that register's
  # scan-enable pin without an access point (DRT-1231) in the first trial.
  set_placement_padding -instances [get_cells clock_input_buffer*] -left 2 -right 2
}
# The new nets get guides from an incremental route. A pin that the router finds without an access
# point (DRT-1231, seen in this stage on a register's scan enable) stops it; the nets of such pins
# lose their wires and the router runs again, up to three times.
set held_cells [hold_clock_cells]
global_route -start_incremental
insert_clock_input
detailed_placement
eco_global_route $reports/clock_input_congestion_incremental.rpt -end_incremental
foreach inst $held_cells {
  $inst setPlacementStatus PLACED
}
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "clock_input: $unrouted nets without wires"
set routed 0
for {set attempt 1} {$attempt <= 3 && !$routed} {incr attempt} {
  utl::redirectStringBegin
  set failed [catch {detailed_route -output_drc $reports/clock_input_drc.rpt -verbose 1} message]
  set log [utl::redirectStringEnd]
  puts $log
  if {!$failed} {
    set routed 1
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} "$log\n$message"]
  if {[llength $pins] == 0} {
    error "clock_input: detailed route failed: $message"
  }
  foreach {all pin} $pins {
    # the database keeps the names' escapes, as the router prints them
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]]
    }
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
    if {$iterm eq "NULL"} {
      error "clock_input: no pin $pin"
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "clock_input: attempt $attempt: $pin without access point, its net [expr {$net eq "NULL" ? "-" : [$net getName]}] routed again"
  }
}
if {!$routed} {
  error "clock_input: detailed route failed three times"
}
set markers 0
set channel [open $reports/clock_input_drc.rpt]
while {[gets $channel line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $channel
puts "clock_input: detailed route left $markers markers"

filler_placement $fillers
global_connect
check_placement -verbose
foreach inst [$block getInsts] {
  if {[string match clock_input_buffer* [$inst getName]]} {
    lassign [$inst getLocation] bx by
    puts [format "clock_input: %s at (%.3f, %.3f) um" [$inst getName] [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}]]
  }
}
read_extracted $reports clock_input
write_db $block_dir/clock_input.odb
