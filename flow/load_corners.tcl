source flow/corners.tcl

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(RDE_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_rc_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
