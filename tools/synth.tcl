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

# standard cells by threshold flavour
set counts [dict create R 0 L 0 SL 0]
set areas [dict create R 0.0 L 0.0 SL 0.0]
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> vt]} {
    dict incr counts $vt
    dict set areas $vt [expr {[dict get $areas $vt] + [get_property $cell area]}]
  }
}
set total 0
set total_area 0.0
dict for {vt count} $counts {
  incr total $count
  set total_area [expr {$total_area + [dict get $areas $vt]}]
}
set report [open $out_dir/rde_vt.rpt w]
puts $report "flavour   cells  share  area_um2"
dict for {vt count} $counts {
  puts $report [format "%-7s %7d %5.1f%% %9.1f" $vt $count [expr {100.0 * $count / $total}] [dict get $areas $vt]]
}
puts $report [format "%-7s %7d %6s %9.1f" all $total "" $total_area]
close $report
