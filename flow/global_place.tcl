source flow/settings.tcl
read_db $build_dir/6_scan_swap.odb
source flow/load_timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density

write_db $build_dir/7_global_place.odb
