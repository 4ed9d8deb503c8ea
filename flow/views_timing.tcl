source flow/settings.tcl
source flow/views_libraries.tcl

# a fresh session from the hand-off views alone, one mode and corner
set views_dir $::env(VIEWS_DIR)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
read_view_lefs
read_view_liberty $corner
read_verilog $views_dir/$design_top.v
link_design $design_top
read_sdc $views_dir/${design_top}_${mode}_$corner.sdc
read_spef $views_dir/$design_top.spef

report_parasitic_annotation
set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -format full_clock_expanded -digits 2 > $views_dir/timing_${mode}_${corner}_setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 2 > $views_dir/timing_${mode}_${corner}_hold.rpt

# the worst path to every endpoint, as sign-off lists them
set handle [open $views_dir/timing_${mode}_${corner}_endpoints.tsv w]
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
    puts $handle [join [list $side [$end check_role] [get_full_name [$end pin]] [format %.3f [expr {[$end slack] * 1e12}]]] \t]
  }
}
close $handle

set handle [open $views_dir/timing_${mode}_$corner.txt w]
puts $handle [format "%s %s setup %.3f" $mode $corner $setup]
puts $handle [format "%s %s hold %.3f" $mode $corner $hold]
close $handle
puts [format "views_timing: %s %s setup %.3f ps, hold %.3f ps" $mode $corner $setup $hold]
