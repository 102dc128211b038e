# Lane-pair views for the top: abstract LEF and one Liberty timing view per session
#
# Each session loads only its own corner, because with several loaded every view gets the slow
# corner's clock-to-output. The SDC is read with TIMING_VIEWS set, so no driving cell is counted
# into the arcs.

source [file dirname [info script]]/setup.tcl

set corner $::env(VIEW_CORNER)
source $platform_dir/liberty_suppressions.tcl
define_corners $corner
foreach file [concat [corner_libraries $corner] $macro_libraries] {
  read_liberty -corner $corner $file
}
read_db $block_dir/final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $block_dir/final.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $block_dir/${design}_$corner.lib
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $block_dir/$design.lef
}
puts "views: $corner clock latency [format %.1f [mean_clock_arrival clk]] ps"
