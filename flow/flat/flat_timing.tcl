# Flat timing across both levels: the routed partition netlist in all four copies, the routed top,
# and the extracted parasitics of each, for one mode and one corner a session

source [file dirname [info script]]/../common/platform.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set pair_dir $::env(PARTITION_DIR)
set top_dir $::env(TOP_DIR)
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir

# The platform's message suppressions are OpenROAD commands, so sta reads the libraries without them.
# The top's Vt swaps add SLVT cells (flow/apalis_dmx/vt_swap.tcl), so its combinational views come too.
set slvt_tag $corner_tag($corner)
set slvt_libraries [list $lib_dir/asap7sc7p5t_AO_SLVT_${slvt_tag}_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_SLVT_${slvt_tag}_nldm_220122.lib.gz $lib_dir/asap7sc7p5t_OA_SLVT_${slvt_tag}_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_SLVT_${slvt_tag}_nldm_211120.lib.gz]
foreach file [concat [corner_libraries $corner] $slvt_libraries $macro_libraries] {
  read_liberty $file
}
read_verilog $pair_dir/final.v
read_verilog $top_dir/final.v
link_design apalis_dmx

# constraints
# The top's mode file, then the partitions' own case analysis, which their views hide at the top.
set ::clock_tree_built 1
read_sdc constraints/apalis_dmx/$mode.sdc
if {$mode eq "mbist"} {
  # Each BIST select copy holds 1 in BIST mode, so its QN output is 0.
  set_case_analysis 0 [get_pins {u_pair_*/bist_select_reg/QN u_pair_*/u_sram_l*_c*/bist_select_reg/QN}]
}
set_propagated_clock [all_clocks]

# parasitics
read_spef $top_dir/final.spef
foreach pair {u_pair_0 u_pair_1 u_pair_2 u_pair_3} {
  read_spef -path $pair $pair_dir/final.spef
}

set prefix $out_dir/${mode}_$corner
report_parasitic_annotation > $prefix.annotation.txt
report_worst_slack -max -digits 1 > $prefix.summary.txt
report_tns -max -digits 1 >> $prefix.summary.txt
report_worst_slack -min -digits 1 >> $prefix.summary.txt
report_tns -min -digits 1 >> $prefix.summary.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 > $prefix.setup.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $prefix.hold.txt
puts "flat: $mode $corner [exec cat $prefix.summary.txt | tr "\n" " "]"

# partition port groups
# The worst setup and hold slack through each group of a partition's pins, in each of the four
# placements, is what the partition's port budgets are judged against.
set port_groups {
  lane_inputs  {lane_data[*] lane_valid[*]}
  spine_inputs {part_reset rd_en rd_addr[*] bist_start scan_en scan_in[*]}
  mem_phase {mem_phase}
  spine_outputs {rd_data[*] frame_lock[*] mf_lock[*] wr_pos[*] wr_word[*] lane_iid[*] bist_busy bist_done bist_fail[*] scan_out[*]}
  rd_valid {rd_valid}
}
set channel [open $prefix.ports.txt w]
foreach pair {u_pair_0 u_pair_1 u_pair_2 u_pair_3} {
  foreach {group patterns} $port_groups {
    set pins {}
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet $pair/$pattern]
    }
    set line "$pair $group [llength $pins]"
    foreach delay {max min} {
      set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
      if {[llength $ends] == 0} {
        append line " $delay none"
      } else {
        append line [format " %s %.1f" $delay [get_property [lindex $ends 0] slack]]
      }
    }
    puts $channel $line
  }
}
close $channel
puts "flat: $mode $corner ports [exec cat $prefix.ports.txt | wc -l] lines"

# outside delays in the partition's terms
# The partition's budgets are referenced to the mean clock arrival at its registers, so that mean
# is taken here for each placement, early and late. An input's outside delay is the arrival at the
# partition cells on its pin less the mean, and an output's is what the setup or hold requirement
# at the driving cell leaves of the period. The short wire from pin to port buffer is counted
# outside, which errs towards a larger setup budget and a smaller hold one.
# Arrivals give the earliest early and the latest late value, requirements the latest hold and the
# earliest setup requirement. Only times from clk's rising edge count, and in shift those from its
# falling edge too: outside shift the falling edge launches only the scan lockup latches, whose
# paths are false there.
proc time_range {text kind edges} {
  set early {}
  set late {}
  foreach line [split $text "\n"] {
    if {![regexp {^\(clk ([\^v])\)} $line -> edge] || $edge ni $edges} {
      continue
    }
    foreach {all low high} [regexp -all -inline {[rf] (-?[0-9.]+|---):(-?[0-9.]+|---)} $line] {
      if {$low ne "---"} {
        lappend early $low
      }
      if {$high ne "---"} {
        lappend late $high
      }
    }
  }
  if {[llength $early] == 0 || [llength $late] == 0} {
    return {}
  }
  if {$kind eq "required"} {
    return [list [tcl::mathfunc::max {*}$early] [tcl::mathfunc::min {*}$late]]
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

proc pin_report {command pin} {
  sta::redirect_string_begin
  $command $pin
  return [sta::redirect_string_end]
}

set data_edges [expr {$mode eq "shift" ? "^ v" : "^"}]
set period [get_property [get_clocks clk] period]
set setup_uncertainty 28.0
set hold_uncertainty 8.0
set channel [open $prefix.budgets.txt w]
foreach pair {u_pair_0 u_pair_1 u_pair_2 u_pair_3} {
  set early_sum 0.0
  set late_sum 0.0
  set count 0
  foreach clock_pin [all_registers -clock_pins] {
    if {![string match $pair/* [get_full_name $clock_pin]]} {
      continue
    }
    set range [time_range [pin_report report_arrival $clock_pin] arrival {^}]
    if {$range eq ""} {
      continue
    }
    set early_sum [expr {$early_sum + [lindex $range 0]}]
    set late_sum [expr {$late_sum + [lindex $range 1]}]
    incr count
  }
  if {$count == 0} {
    error "flat: no register clock arrival read in $pair"
  }
  set mean_early [expr {$early_sum / $count}]
  set mean_late [expr {$late_sum / $count}]

  foreach {group patterns} $port_groups {
    set outside_max {}
    set outside_min {}
    set read 0
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $pair/$pattern] {
        set inner [get_nets -quiet [get_full_name $pin]]
        set input [expr {[get_property $pin direction] eq "input"}]
        foreach leaf [get_pins -quiet -of_objects $inner] {
          if {[get_property $leaf is_hierarchical] || ![string match $pair/* [get_full_name $leaf]]} {
            continue
          }
          set leaf_direction [get_property $leaf direction]
          if {$input && $leaf_direction eq "input"} {
            set range [time_range [pin_report report_arrival $leaf] arrival $data_edges]
            if {$range eq ""} {
              continue
            }
            lappend outside_min [expr {[lindex $range 0] - $mean_early}]
            lappend outside_max [expr {[lindex $range 1] - $mean_late}]
            incr read
          } elseif {!$input && $leaf_direction eq "output"} {
            set range [time_range [pin_report report_required $leaf] required $data_edges]
            if {$range eq ""} {
              continue
            }
            lappend outside_min [expr {$mean_early + $hold_uncertainty - [lindex $range 0]}]
            lappend outside_max [expr {$period + $mean_late - $setup_uncertainty - [lindex $range 1]}]
            incr read
          }
        }
      }
    }
    if {$read == 0} {
      puts $channel [format "%s %s 0 mean %.1f %.1f max none min none" $pair $group $mean_early $mean_late]
    } else {
      puts $channel [format "%s %s %d mean %.1f %.1f max %.1f min %.1f" $pair $group $read $mean_early $mean_late \
        [tcl::mathfunc::max {*}$outside_max] [tcl::mathfunc::min {*}$outside_min]]
    }
  }
}
close $channel
puts "flat: $mode $corner budgets [exec cat $prefix.budgets.txt | wc -l] lines"

# macro inputs
# The macros' clock runs ahead of their collars' registers, so their hold at FF is read here
# across the whole design, with the partitions' own parasitics.
set macro_inputs {}
foreach pin [get_pins -quiet u_pair_*/u_sram_l*_c*/u_macro/*] {
  if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ne "clk"} {
    lappend macro_inputs $pin
  }
}
set channel [open $prefix.macros.txt w]
set line "macro_inputs [llength $macro_inputs]"
foreach delay {max min} {
  set ends [find_timing_paths -to $macro_inputs -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    append line " $delay none"
  } else {
    set worst [lindex $ends 0]
    append line [format " %s %.1f %s" $delay [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
  }
}
puts $channel $line
close $channel
puts "flat: $mode $corner $line"
