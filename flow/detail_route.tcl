source flow/settings.tcl
source flow/clock_report.tcl
read_db $build_dir/11_decap.odb
source flow/load_corners.tcl

# the router starts only near timing closure
estimate_parasitics -global_routing
foreach corner {slow fast} {
  foreach side {max min} {
    if {[worst_slack $corner $side] < -$route_slack_floor} {
      error "route: $corner $side slack [worst_slack $corner $side] ps is too far from closure to route"
    }
  }
}

detailed_route -output_drc $build_dir/12_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations left by the router"
if {$violations > 0} {
  error "route: the router left $violations violations, listed in $build_dir/12_route_drc.rpt"
}

# The technology LEF of ASAP7 gives no layer an antenna rule, so there is
# nothing to repair; the check still runs, in case the LEF changes.
set antenna_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule] || [$layer hasOxide2AntennaRule]} {
    incr antenna_layers
  }
}
puts "route: $antenna_layers layers with antenna rules"
set antenna_violations [check_antennas -report_file $build_dir/12_route_antenna.rpt]
if {$antenna_violations > 0} {
  error "route: $antenna_violations antenna violations"
}

# the kit has one set of extraction rules, for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/12_route.spef
read_spef -corner slow $build_dir/12_route.spef
read_spef -corner fast $build_dir/12_route.spef
write_clock_report $build_dir/12_route_clock.rpt
write_slack_report $build_dir/12_route_slack.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $build_dir/12_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $build_dir/12_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/12_route_limits.rpt
report_wire_length -summary -detailed_route

write_db $build_dir/12_route.odb
