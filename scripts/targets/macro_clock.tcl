# Clock arrival at the SRAM macros and at their collar registers, one corner a session
#
# Environment: TARGET_CORNER (slow or fast), TARGET_DATABASE, TARGET_PARASITICS (a SPEF),
# TARGET_SDC and TARGET_OUTPUT (a TSV file).

source [file join [file dirname [info script]] .. .. flow common platform.tcl]

# timing views of the corner alone
set corner $::env(TARGET_CORNER)
source $platform_dir/liberty_suppressions.tcl
define_corners $corner
foreach file [concat [corner_libraries $corner] $macro_libraries] {
  read_liberty -corner $corner $file
}

# design, constraints and parasitics
read_db $::env(TARGET_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(TARGET_SDC)
set_propagated_clock [all_clocks]
set parasitics $::env(TARGET_PARASITICS)
read_spef $parasitics

# macros
set macro_master fakeram_256x64
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros [$inst getName]
  }
}
if {![llength $macros]} {
  error "no $macro_master instance in $::env(TARGET_DATABASE)"
}

# register clock pins
set register_pins {}
foreach clock_pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $clock_pin]
  if {[get_property $cell ref_name] ne $macro_master} {
    lappend register_pins [list [get_full_name $cell] $clock_pin]
  }
}

# collar of each macro
# The collar is the macro's parent instance (u_sram_l0_c0 for u_sram_l0_c0/u_macro), and its
# registers are every flop below that hierarchy.
set output [open $::env(TARGET_OUTPUT) w]
puts $output "# corner $corner"
puts $output "# period [get_property [get_clocks clk] period]"
puts $output "# parasitics $parasitics"
puts $output "# [join {macro late_rise early_rise collar_late_mean collar_late_min collar_late_max
  collar_early_mean collar_early_min collar_early_max collar_registers earliest_register} "\t"]"
foreach macro [lsort $macros] {
  set slash [string last / $macro]
  if {$slash < 0} {
    close $output
    error "$macro sits at the top of the partition, outside any collar"
  }
  set prefix [string range $macro 0 $slash]
  set late {}
  set early {}
  set earliest ""
  foreach entry $register_pins {
    lassign $entry register clock_pin
    if {![string equal -length [string length $prefix] $prefix $register]} {
      continue
    }
    set pin_late [get_property $clock_pin arrival_max_rise]
    lappend late $pin_late
    lappend early [get_property $clock_pin arrival_min_rise]
    if {$earliest eq "" || $pin_late < $earliest_late} {
      set earliest $register
      set earliest_late $pin_late
    }
  }
  if {![llength $late]} {
    close $output
    error "$macro has no registers in its collar [string range $prefix 0 end-1]"
  }
  set macro_pin [get_pins -of_objects [get_cells -quiet [list $macro]] -filter "lib_pin_name == clk"]
  if {[llength $macro_pin] != 1} {
    close $output
    error "$macro has no clk pin"
  }
  set count [llength $late]
  puts $output [join [list $macro \
    [get_property $macro_pin arrival_max_rise] [get_property $macro_pin arrival_min_rise] \
    [format %.6f [expr {[tcl::mathop::+ {*}$late] / $count}]] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
    [format %.6f [expr {[tcl::mathop::+ {*}$early] / $count}]] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
    $count $earliest] "\t"]
}
puts $output "# end [llength $macros] macros"
close $output
puts "macro_clock: $corner, [llength $macros] macros"
