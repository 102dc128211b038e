# Synthesis of one level, run as: yosys -c flow/synth/synth.tcl
# Environment: LEVEL (top module), SYNTH_FILES, SYNTH_NETLIST, SYNTH_REPORTS, optional
# SYNTH_BLACKBOXES (modules kept as black boxes) and SYNTH_PARAMS (NAME=VALUE, scratch runs only)

yosys -import
source [file dirname [info script]]/../common/platform.tcl

set top $::env(LEVEL)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
set clock_period_ps 941.176
file mkdir $reports [file dirname $netlist]

set liberty_slow [concat [corner_libraries slow] $macro_libraries]
set liberty_args {}
foreach file $liberty_slow {
  lappend liberty_args -liberty $file
}
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# read
read_liberty -overwrite -setattr liberty_cell -lib {*}$liberty_slow
set slang_args [list --top $top --keep-hierarchy --ignore-assertions -D SYNTHESIS]
# Macros stay black boxes even when a simulation model is among the files.
foreach module [concat $macro_masters [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]] {
  lappend slang_args --blackboxed-module $module
}
if {[info exists ::env(SYNTH_PARAMS)]} {
  foreach parameter $::env(SYNTH_PARAMS) {
    lappend slang_args -G $parameter
  }
}
read_slang {*}$slang_args {*}$::env(SYNTH_FILES)
setattr -unset init
hierarchy -check -top $top

# coarse synthesis
# Units of a few thousand gates keep their own module, so that ABC maps each one by
# itself and the reports and floorplan can find them. Smaller modules are flattened.
synth -top $top -run :fine
set nand2_area 0.08748
foreach cell [tee -q -s result.string select -list-mod =A:blackbox] {
  set cost 1
  if {[rtlil::has_attr -mod $cell area]} {
    set area [rtlil::get_attr -mod -string $cell area]
    set cost [expr {max(1, int($area / $nand2_area))}]
  }
  rtlil::set_attr -mod -uint $cell gate_cost_equivalent $cost
}
keep_hierarchy -min_cost 2000
synth -top $top -flatten -run coarse:fine
tee -o $reports/kept_modules.txt ls

# fine synthesis
# The stock adder map (FAx1, HAxp5) is left out because it is slow at the slow corner.
synth -top $top -run fine:check
opt -purge

# flops
# Constant registers are removed before mapping, and every flop maps to DFFHQN (x1 or x2).
# Flops take their register's name first, so that crossings and case analysis can name them.
yosys rename -wire -suffix _reg t:*DFF*
dfflibmap {*}$liberty_args {*}$dont_use_args
opt

# logic
setundef -zero
set constraints $reports/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $buffer_cell"
puts $handle "set_load 3.898"
close $handle
abc -D $clock_period_ps -script [file dirname [info script]]/abc_delay.script \
  {*}$liberty_args {*}$dont_use_args -constr $constraints
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf $buffer_cell A Y

# checks and reports
tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_stat.txt stat -top $top {*}$liberty_args
# A black box keeps the parameters it was elaborated with, which OpenROAD cannot read.
foreach module [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}] {
  setparam -unset SEARCH_WIDTH -unset lane t:$module
}
write_verilog -noattr -noexpr -nohex -nodec $netlist
