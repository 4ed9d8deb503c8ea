source flow/settings.tcl
source flow/clock_report.tcl
read_db $build_dir/10_cts.odb
source flow/load_corners.tcl

global_route -verbose -congestion_report_file $build_dir/11_congestion.rpt
estimate_parasitics -global_routing
write_slack_report $build_dir/11_global_route_slack_before.rpt

# repairs on the routed estimate, then the touched nets are routed again
global_route -start_incremental
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}$hold_options

# Hold buffers can leave slow edges on long nets. The limits are repaired
# after each hold pass, and the last word is theirs.
repair_design
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
repair_design
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect

estimate_parasitics -global_routing
write_clock_report $build_dir/11_global_route_clock.rpt
write_slack_report $build_dir/11_global_route_slack.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $build_dir/11_global_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $build_dir/11_global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/11_global_route_limits.rpt
report_wire_length -summary -global_route
report_design_area

write_db $build_dir/11_global_route.odb
