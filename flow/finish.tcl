source flow/settings.tcl
set finish_input [expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "12_hold"}]
read_db $build_dir/$finish_input.odb

# filler in every gap of the rows, around the taps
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

# every row is full: the cells standing on it cover its whole length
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

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [list $tap_master {*}$filler_cells {*}$decap_cells] $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_physical.v

# fill adds no signal wires, so the parasitics of the repaired routing stand
file copy -force $build_dir/$finish_input.spef $build_dir/final.spef
file mtime $build_dir/final.spef [clock seconds]
