lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]

set_thread_count 4

# slow corner libraries, macros last
foreach library $::env(SLOW_LIBERTY) {
  read_liberty $library
}

# cells
# Low-drive cells are barred as in the platform. Flops are kept to those with a scan twin
# (DFFHQN to SDFH), and scan flops are left to the scan swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*}

# registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n cfg_rst_n}

# design
read_rtl -top rde $sources
read_sdc -read_dir /opt/signoff $sdc_file
set_dont_touch [get_cells -hierarchical *.u_cell]

synthesize -stages $out_dir/stages

# results
write_netlist $out_dir/rde.v
report_results > $out_dir/rde_results.rpt
report_cell_usage -flat > $out_dir/rde_cells.rpt
report_design_area > $out_dir/rde_area.rpt
report_checks -path_count 20 > $out_dir/rde_paths.rpt
report_estimate -path_count 4 > $out_dir/rde_estimate.rpt

# threshold voltage mix
set counts [dict create R 0 L 0 SL 0]
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> vt]} {
    dict incr counts $vt
  }
}
set total 0
dict for {vt count} $counts {
  incr total $count
}
set report [open $out_dir/rde_vt.rpt w]
dict for {vt count} $counts {
  puts $report [format "%-3s %7d %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
puts $report [format "all %7d" $total]
close $report
