# Apalis-DMX top constraints shared by the modes (the mode file sets timing_mode)

source /opt/signoff/sdc.tcl

# Core and AHB clocks
# In shift both clocks come from the tester in phase, so they are timed together there.
if {$timing_mode eq "shift"} {
    set core_period 4000.0
    set ahb_period 4000.0
} else {
    set core_period 941.176
    set ahb_period 2000.0
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $ahb_period [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test mode
if {$timing_mode eq "shift"} {
    # Shift holds scan mode; scan_en is left free so that both shift and capture are timed.
    set_case_analysis 1 [get_ports scan_mode]
} else {
    # Functional and BIST modes run with scan switched off.
    set_case_analysis 0 [get_ports scan_mode]
    # Functional and BIST modes never shift.
    set_case_analysis 0 [get_ports scan_en]
}

# BIST mode needs no case analysis here. Each partition's BIST select flop lies inside a hardened
# block that the top reads through its Liberty view, so the march paths are signed off in the
# partition's own BIST mode and the top times its ports as in functional mode.

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set core_outside [at_mean_arrival clk]
set ahb_outside [at_mean_arrival hclk]

# In shift every port gets the tester's 2.0 ns.
if {$timing_mode eq "shift"} {
    set lane_input_max 2000.0
    set odu_output_max 2000.0
    set ahb_max 2000.0
    set scan_max 2000.0
} else {
    set lane_input_max 376.0
    set odu_output_max 424.0
    set ahb_max 1000.0
    set scan_max [expr {0.5 * $core_period}]
}

# Lane inputs
set lane_inputs [get_ports {lane_data[*] lane_valid[*]}]
set_input_delay {*}$core_outside -max $lane_input_max $lane_inputs
set_input_delay {*}$core_outside -min 0 $lane_inputs

# South outputs
set odu_outputs [get_ports {odu_data[*] odu_trib[*] odu_is_data[*] odu_valid}]
set_output_delay {*}$core_outside -max $odu_output_max $odu_outputs
set_output_delay {*}$core_outside -min 0 $odu_outputs

# AHB-Lite
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set_input_delay {*}$ahb_outside -max $ahb_max $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs

set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_output_delay {*}$ahb_outside -max $ahb_max $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# Scan ports
# The chains start and end in the spine's segments, so the functional budget is half a core period.
set scan_inputs [get_ports {scan_in[*]}]
if {$timing_mode eq "shift"} {
    lappend scan_inputs {*}[get_ports scan_en]
}
set_input_delay {*}$core_outside -max $scan_max $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs

set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -max $scan_max $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# Scan lockup latches
if {$timing_mode ne "shift"} {
    # A lockup latch opens on the falling edge and feeds a partition's scan input or a scan flop's
    # SI pin, which scan_en = 0 deselects in this mode (scripts/check_lockup_paths.sh shows it on
    # both levels' databases). The kit's scan flop checks SI setup without a condition on SE, so
    # these half-cycle shift paths are taken out. Only core clock paths are, so that a latch where a
    # chain changes between hclk and clk keeps the crossing's bound. The latches exist only after
    # scan insertion.
    set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
    if {[llength $lockup_outputs] > 0} {
        set_false_path -from [get_clocks clk] -through $lockup_outputs -to [get_clocks clk]
    }
    # The scan inputs, held still in these modes, reach only SI pins that scan_en = 0 deselects,
    # directly, through a lockup latch or through a partition's scan input (the same check shows
    # it), so their paths have no function here. They stay timed in shift.
    set_false_path -from [get_ports {scan_in[*]}]
}

# Core reset
if {$timing_mode eq "shift"} {
    set_input_delay {*}$core_outside -max $scan_max [get_ports rst_n]
    set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
} else {
    # rst_n asserts asynchronously and only clears the reset synchronizer, so its delay is bounded
    # to one core period and it has no hold check.
    set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
    # The reset synchronizer takes care of the release, so removal is not checked.
    set_false_path -hold -from [get_ports rst_n]
}

# Core and AHB clock crossings
if {$timing_mode ne "shift"} {
    # The request, address and write data cross through the request synchronizer and are held
    # until the acknowledge returns, so their delay is bounded to one core period without a hold check.
    set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $core_period
    # Held data and a synchronizer input have no hold requirement across the crossing.
    set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
    # The acknowledge, the core-in-reset flag and the read data holding register cross back the same
    # way, so they get the same bound.
    set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $core_period
    # Held data and a synchronizer input have no hold requirement across the crossing.
    set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
}
