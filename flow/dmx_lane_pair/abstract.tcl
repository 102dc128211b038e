# Lane-pair abstract for the top floorplan, from the placed partition

source [file dirname [info script]]/setup.tcl

read_db $block_dir/place.odb
write_abstract_lef -bloat_occupied_layers $block_dir/$design.lef
