source flow/settings.tcl
read_db $build_dir/1_setup.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline from utilization and aspect ratio
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site != "NULL"} {
    break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $start_utilization}]
set core_height [expr {sqrt($core_area / $aspect_ratio)}]

# round the height to an even number of rows, so that the rails pair up: to
# the nearest, or down where the outline has a ceiling
if {$row_rounding eq "nearest"} {
  set rows [expr {2 * round($core_height / $row_height / 2)}]
} elseif {$row_rounding eq "down"} {
  set rows [expr {2 * int(floor($core_height / $row_height / 2))}]
} else {
  error "floorplan: row_rounding is $row_rounding, not nearest or down"
}
set core_height [expr {$rows * $row_height}]
if {$row_rounding eq "nearest"} {
  set core_width [expr {$site_width * round($aspect_ratio * $core_height / $site_width)}]
} else {
  # a width that is a whole number of sites to within rounding keeps that number
  set core_width [expr {$site_width * floor($aspect_ratio * $core_height / $site_width + 1e-6)}]
}

initialize_floorplan -die_area "0 0 $core_width $core_height" \
  -core_area "0 0 $core_width $core_height" -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

write_db $build_dir/2_floorplan.odb
