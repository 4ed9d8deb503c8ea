source flow/libraries.tcl
read_sdc $::env(RDE_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
