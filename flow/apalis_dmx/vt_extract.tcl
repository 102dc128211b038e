# Apalis-DMX top extraction of the route repair's database (the ECO's, where the repair did not
# run), ahead of the Vt swaps
#
# The extraction drops the router's patches from the database in memory (eco_extract.tcl), so it
# runs in a session of its own and the swap session reads the database file and this SPEF.

source [file dirname [info script]]/setup.tcl

read_timing_views
read_physical_views
read_partition_views
read_db $top_dir/fix.odb

set reports $top_dir/reports
file mkdir $reports
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $reports/vt_before.spef
puts "vt_extract: $top_dir/fix.odb to $reports/vt_before.spef"
