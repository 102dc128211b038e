# Lane-pair final database, DEF, extracted parasitics, reports and layout picture

source [file dirname [info script]]/setup.tcl

read_timing_views
read_db $block_dir/eco.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $block_dir/reports
file mkdir $reports

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $block_dir/final.odb
write_def $block_dir/final.def
write_verilog $block_dir/final.v

# extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $block_dir/final.spef
read_spef $block_dir/final.spef
# the port budgets' reference register is picked again on the extracted clock arrivals
read_sdc $sdc_file

# reports
report_worst_slack -max -digits 1 > $reports/final_timing.txt
report_tns -max -digits 1 >> $reports/final_timing.txt
report_worst_slack -min -digits 1 >> $reports/final_timing.txt
report_tns -min -digits 1 >> $reports/final_timing.txt
report_clock_skew -digits 1 >> $reports/final_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $reports/final_timing.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $reports/final_timing.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $reports/final_timing.txt
utl::redirectFileBegin $reports/final_area.txt
report_design_area
utl::redirectFileEnd
puts "finish: [exec head -4 $reports/final_timing.txt | tr "\n" " "] [exec cat $reports/final_area.txt]"

# picture
# Written only when the session has a GUI (the make target runs it offscreen).
if {[gui::enabled]} {
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  save_image -area $area -width 1000 $::env(IMAGE_DIR)/dmx_lane_pair_route.png
}
exit
