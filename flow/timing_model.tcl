source flow/settings.tcl
source flow/views_libraries.tcl
read_db $build_dir/final.odb

# one corner a session, or the fast view takes the slow clock-to-output
set corner $::env(VIEW_CORNER)
read_view_liberty $corner
read_sdc $::env(VIEW_MODEL_SDC)
read_spef $::env(VIEW_SPEF)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top \
  $::env(VIEWS_DIR)/${design_top}_$corner.lib
