# Lane-pair partition constraints shared by the modes (the mode file sets timing_mode)

source /opt/signoff/sdc.tcl

# Core clock
if {$timing_mode eq "shift"} {
    set core_period 4000.0
} else {
    set core_period 941.176
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macro has only a typical view, so its own delays get twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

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

# BIST select
# The controller's select register and its copy in each collar steer every collar multiplexer to
# the march engine. The flops have only an inverted output, so select = 1 is QN = 0.
if {$timing_mode eq "mbist"} {
    set_case_analysis 0 [get_pins {bist_select_reg/QN u_sram_l*_c*/bist_select_reg/QN}]
}

# Drivers and loads
# The timing views are written without a driving cell, which would otherwise be counted into every arc.
if {![info exists ::env(TIMING_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

set outside [at_mean_arrival clk]

# Lane inputs from the north edge
# The FEC decoders' 376 ps (2000 ps in shift) plus 24 ps for the top's port buffer and the short wire
# down to the partition's north edge.
if {$timing_mode eq "shift"} {
    set lane_input_max 2024.0
} else {
    set lane_input_max 400.0
}
set lane_inputs [get_ports {lane_data[*] lane_valid[*]}]
set_input_delay {*}$outside -max $lane_input_max $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs

# Spine interface
# A spine register reaching a partition input register gets half the period outside the partition,
# and a partition output register reaching the spine gets a quarter inside.
set spine_inputs [get_ports {part_reset mem_phase rd_en rd_addr[*] bist_start scan_en scan_in[*]}]
set_input_delay {*}$outside -max [expr {0.50 * $core_period}] $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

set spine_outputs [get_ports {rd_data[*] rd_valid frame_lock[*] mf_lock[*] wr_pos[*] wr_word[*] lane_iid[*] bist_busy bist_done bist_fail[*] scan_out[*]}]
set_output_delay {*}$outside -max [expr {0.75 * $core_period}] $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs
