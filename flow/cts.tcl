source flow/settings.tcl
source flow/clock_report.tcl
read_db $build_dir/9_placed.odb
source flow/corners.tcl
read_sdc $::env(RDE_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_rc_layer
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set leaf_master [[ord::get_db] findMaster $macro_clock_buffer]
set leaf_width [expr {double([$leaf_master getWidth]) / $dbu}]
set row_height [expr {double([$leaf_master getHeight]) / $dbu}]

# SRAM clock pins: each is taken off the root net and given a leaf buffer of
# its own in the channel beside the pin. The tree builder then sees only the
# buffer's input, a sink of the register tree, and would otherwise build the
# macros a tree of their own, clocked far earlier than the registers.
set leaves {}
foreach pin [macro_clock_pins] {
  set macro [$block findInst [get_full_name [$pin instance]]]
  set iterm [$macro findITerm [get_property [get_property $pin liberty_port] name]]
  set root [$iterm getNet]
  $iterm disconnect

  # the pin edge faces the channel
  set box [$macro getBBox]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
    set leaf_x [expr {[$box xMin] / double($dbu) - $macro_halo_x - $leaf_width - 0.3}]
  } else {
    set leaf_x [expr {[$box xMax] / double($dbu) + $macro_halo_x + 0.3}]
  }
  set leaf_y [expr {min(max($y - $row_height / 2, [$core yMin] / double($dbu)), [$core yMax] / double($dbu) - $row_height)}]

  set name "[$macro getName].clock_leaf_[[$iterm getMTerm] getName]"
  set leaf [odb::dbInst_create $block $leaf_master $name]
  $leaf setLocation [expr {round($leaf_x * $dbu)}] [expr {round($leaf_y * $dbu)}]
  $leaf setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block "${name}_out"]
  $leaf_net setSigType CLOCK
  [$leaf findITerm Y] connect $leaf_net
  $iterm connect $leaf_net
  [$leaf findITerm A] connect $root
  lappend leaves [list $leaf $iterm]
}
global_connect
detailed_placement

set most 0.0
foreach entry $leaves {
  lassign $entry leaf iterm
  set_dont_touch [get_cells [$leaf getName]]
  set leaf_box [$leaf getBBox]
  set pin_box [$iterm getBBox]
  set gap [expr {(abs([$leaf_box xMin] + [$leaf_box xMax] - [$pin_box xMin] - [$pin_box xMax]) \
    + abs([$leaf_box yMin] + [$leaf_box yMax] - [$pin_box yMin] - [$pin_box yMax])) / 2.0 / $dbu}]
  set most [expr {max($most, $gap)}]
}
puts [format "clock tree: %d SRAM clock pins on leaf buffers, at most %.1f um from the pin" [llength $leaves] $most]
if {$most > $macro_clock_reach} {
  error "clock tree: a leaf buffer stands $most um from its SRAM clock pin"
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$tree_options

source flow/scan_reorder.tcl

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $::env(RDE_SDC)
estimate_parasitics -placement
write_clock_report $build_dir/10_cts_tree.rpt
write_slack_report $build_dir/10_cts_slack_tree.rpt

repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}$hold_options

# Hold buffers can leave slow edges on long nets. The limits are repaired
# after each hold pass, and the last word is theirs.
repair_design
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
repair_design
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
write_clock_report $build_dir/10_cts_clock.rpt
write_slack_report $build_dir/10_cts_slack.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $build_dir/10_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $build_dir/10_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/10_cts_limits.rpt
report_cell_usage > $build_dir/10_cts_cells.rpt
report_design_area

write_db $build_dir/10_cts.odb
