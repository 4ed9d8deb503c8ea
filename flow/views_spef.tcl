source flow/settings.tcl
source flow/views_libraries.tcl

read_view_lefs
read_def $build_dir/final.def

# The technology LEF gives the cuts no resistance. The kit's values, which its
# RC settings hold in kilohms, go on the cut layers, as the sign-off extraction has them.
set handle [open $platform_dir/setRC.tcl]
set cuts 0
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $handle
if {!$cuts} {
  error "views_spef: no cut resistance in $platform_dir/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(VIEWS_DIR)/extracted.spef
