source flow/settings.tcl
source flow/clock_report.tcl
source eco/procs.tcl
set metal_dir $::env(METAL_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $metal_dir/2_route.def
source flow/load_corners.tcl
set block [ord::get_db_block]

# design rules on the whole spliced layout, where the new wires meet the held ones
drt::check_drc -output_file $metal_dir/3_finish_drc.rpt
set category [$block findMarkerCategory DRC]
set violations [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
puts "finish: $violations design rule violations"
if {$violations > 0} {
  error "finish: $violations design rule violations, listed in $metal_dir/3_finish_drc.rpt"
}

# fill and decap stay as they are, so no filler step runs here
extract $metal_dir/final.spef
write_reports $metal_dir/3_final
write_clock_report $metal_dir/3_final_clock.rpt

write_db $metal_dir/final.odb
write_def $metal_dir/final.def
write_verilog -remove_cells [list $tap_master {*}$filler_cells {*}$decap_cells] $metal_dir/final.v
