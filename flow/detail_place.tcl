source flow/settings.tcl
read_db $build_dir/8_spares.odb
source flow/load_timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# The stitched chains must leave no scan pin untimed. Unclocked registers are
# not asked about, since the spare flip-flops have their clock pins tied low; a
# functional register without a clock leaves its data pin unconstrained, which
# this check reports.
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -loops]} {
  error "placement: the constraints leave gaps"
}

# every port meets a buffer before any logic
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# new buffers on the supply, and every cell on the grid
global_connect
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "placement: [$inst getName] has no net on [[$iterm getMTerm] getName]"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

# slow corner with ideal clocks: hold is mended after the clock tree
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $build_dir/9_placed_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $build_dir/9_placed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/9_placed_limits.rpt
report_cell_usage > $build_dir/9_placed_cells.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

write_db $build_dir/9_placed.odb
write_def $build_dir/placed.def
write_verilog -remove_cells {TAPCELL*} $build_dir/placed.v
