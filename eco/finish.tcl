source flow/settings.tcl
source flow/clock_report.tcl
source eco/settings.tcl
source eco/procs.tcl
read_db $eco_dir/4_repair.odb
source flow/load_corners.tcl

# fill in every gap of the rows again
filler_placement $filler_cells
check_placement -verbose
global_connect

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "finish: [$inst getName] has no net on [[$iterm getMTerm] getName]"
    }
  }
}

# every row is full
foreach row [$block getRows] {
  set box [$row getBBox]
  dict incr row_length [$box yMin] [$box dx]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict incr cell_length [$box yMin] [$box dx]
  }
}
set gaps 0
dict for {y length} $row_length {
  if {![dict exists $cell_length $y] || [dict get $cell_length $y] != $length} {
    incr gaps
  }
}
if {$gaps} {
  error "finish: $gaps rows are not filled"
}
puts "finish: [dict size $row_length] rows filled"

extract $eco_dir/final.spef
write_reports $eco_dir/5_final
write_clock_report $eco_dir/5_final_clock.rpt

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells [list $tap_master {*}$filler_cells {*}$decap_cells] $eco_dir/final.v
write_verilog -include_pwr_gnd $eco_dir/final_physical.v
