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

# Port budgets
# Each is an outside delay referenced to the mean clock arrival at the partition's registers, one
# set for all four placements. They are reworked from flat timing with the extracted parasitics of
# both levels (the mended top of top-route-21 with the partition of pair-pdn-7, run flat-9r), each
# the worst outside delay over the four placements, the three modes and both corners, with about
# 35 to 40 ps of margin. Two ports reach much further than their neighbours and have budgets of
# their own: mem_phase, which the spine sends to all four partitions, and rd_valid, which fans out
# to the spine's read-data registers. Maxima in ps:
#                   func and mbist                      shift
#   lane inputs     505.0 (u_pair_0, SS)   -> 540       2129.0 -> 2200
#   spine inputs    448.8 (u_pair_0, SS)   -> 490       2517.9 -> 2600 (scan_in comes from a
#                                                       lockup latch, half a shift cycle late)
#   mem_phase       564.3 (u_pair_0, SS)   -> 600       564.3  -> 600
#   spine outputs   409.1 (u_pair_0, SS)   -> 450       2756.9 -> 3000 (scan_out)
#   rd_valid        746.7 (u_pair_0, SS)   -> 750       746.7  -> 750
# The least outside delays were 12.5 ps on the lane inputs (FF), 100.4 ps on the spine inputs,
# 305.3 ps on mem_phase and 233.9 ps on rd_valid, so their minimum stays 0. Into the spine the least
# was -127.6 ps (u_pair_1's read data, SS) before the top's hold repair on its extracted wires,
# which then leaves about the partition's own clock-to-output at SS less its 15 ps margin, about
# -57 ps; so the outputs' minimum is -60 ps: their data may not change within 52 ps of the mean
# clock arrival (8 ps of hold uncertainty on top).
# rd_valid keeps only 3.3 ps over flat-9r's figure: inside the partition its register is clocked
# 37.6 ps after the mean and takes 110 ps to the pin, which left the route stage of pair-pdn-8 at
# -14.4 ps against 780 and its ECO at -14.6 ps; after the top's ECO, flat-9 read 685.0 ps.
if {$timing_mode eq "shift"} {
    set lane_input_max 2200.0
    set spine_input_max 2600.0
    set mem_phase_max 600.0
    set spine_output_max 3000.0
    set rd_valid_max 750.0
} else {
    set lane_input_max 540.0
    set spine_input_max 490.0
    set mem_phase_max 600.0
    set spine_output_max 450.0
    set rd_valid_max 750.0
}
set lane_input_min 0.0
set spine_input_min 0.0
set mem_phase_min 0.0
set spine_output_min -60.0
set rd_valid_min 0.0

# Lane inputs from the north edge, from the FEC decoders through the top's port buffers
set lane_inputs [get_ports {lane_data[*] lane_valid[*]}]
set_input_delay {*}$outside -max $lane_input_max $lane_inputs
set_input_delay {*}$outside -min $lane_input_min $lane_inputs

# Spine interface
set spine_inputs [get_ports {part_reset rd_en rd_addr[*] bist_start scan_en scan_in[*]}]
set_input_delay {*}$outside -max $spine_input_max $spine_inputs
set_input_delay {*}$outside -min $spine_input_min $spine_inputs
set_input_delay {*}$outside -max $mem_phase_max [get_ports mem_phase]
set_input_delay {*}$outside -min $mem_phase_min [get_ports mem_phase]

set spine_outputs [get_ports {rd_data[*] frame_lock[*] mf_lock[*] wr_pos[*] wr_word[*] lane_iid[*] bist_busy bist_done bist_fail[*] scan_out[*]}]
set_output_delay {*}$outside -max $spine_output_max $spine_outputs
set_output_delay {*}$outside -min $spine_output_min $spine_outputs
set_output_delay {*}$outside -max $rd_valid_max [get_ports rd_valid]
set_output_delay {*}$outside -min $rd_valid_min [get_ports rd_valid]
