source flow/settings.tcl
read_db $build_dir/final.odb

# one corner a session, or the fast view takes the slow clock-to-output
set corner $::env(VIEW_CORNER)
set stamps {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach vt $cell_vts {
  foreach {group stamp} $stamps {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${stamp}
  }
}
# the macros have a typical view only, derated by the SDC at every corner
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# constraints without the driving cell, which the model would count into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top \
  $::env(VIEWS_DIR)/${design_top}_$corner.lib
