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

# A leaf net over clock_leaf_max_sinks or clock_leaf_fit_span first gets its
# driver at its sinks' centre, and if still over is split at the median of its
# longer side. The tree builder's leaves can end a little over the bounds once
# legalized, and it may leave a single sink far from its buffer.
proc centre {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set box [$item getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]
}

proc half_perimeter {items} {
  set xs {}
  set ys {}
  foreach item $items {
    set box [$item getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc place_at {inst point} {
  lassign $point x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

proc split_sinks {sinks} {
  set keyed {}
  foreach iterm $sinks {
    set box [$iterm getBBox]
    lappend keyed [list [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}] $iterm]
  }
  set by_x [lsort -real -index 0 $keyed]
  set by_y [lsort -real -index 1 $keyed]
  set width [expr {[lindex $by_x end 0] - [lindex $by_x 0 0]}]
  set height [expr {[lindex $by_y end 1] - [lindex $by_y 0 1]}]
  set sorted [expr {$width >= $height ? $by_x : $by_y}]
  set half [expr {[llength $sinks] / 2}]
  list [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 2}] \
    [lmap entry [lrange $sorted $half end] {lindex $entry 2}]
}

proc new_leaf {master input name sinks} {
  global block
  set index 0
  while {[$block findInst "${name}_split$index"] ne "NULL"} {
    incr index
  }
  set inst [odb::dbInst_create $block $master "${name}_split$index"]
  set net [odb::dbNet_create $block "${name}_split${index}_net"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  place_at $inst [centre $sinks]
  return $net
}

proc over_bounds {driver sinks} {
  global clock_leaf_max_sinks clock_leaf_fit_span
  expr {[llength $sinks] > $clock_leaf_max_sinks || [half_perimeter [concat $driver $sinks]] > $clock_leaf_fit_span}
}

proc fit_leaf {net} {
  global clock_leaf_max_sinks clock_leaf_max_span clock_buffers
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] < 1 || ![over_bounds $driver $sinks]} {
    return 0
  }
  set cell [$driver getInst]
  set gate [string match ICG* [[$cell getMaster] getName]]
  place_at $cell [centre $sinks]
  if {[llength $sinks] < 2 || ![over_bounds $driver $sinks]} {
    return 1
  }

  # A clock gate is never copied: it drives two buffers, one for each half of
  # its sinks. A buffer is copied, and each copy drives one half.
  lassign [split_sinks $sinks] kept moved
  if {$gate} {
    set master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
    set first [new_leaf $master $net [$cell getName] $kept]
    set second [new_leaf $master $net [$cell getName] $moved]
    return [expr {3 + [fit_leaf $first] + [fit_leaf $second]}]
  }
  set twin [new_leaf [$cell getMaster] [[$cell findITerm A] getNet] [$cell getName] $moved]
  place_at $cell [centre $kept]
  return [expr {2 + [fit_leaf $net] + [fit_leaf $twin]}]
}

proc leaf_nets {} {
  global clock_buffers
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set driver ""
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[$iterm getMTerm] getName] ne "CLK" || [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set leaf 0
      }
    }
    if {!$leaf || $driver eq "" || [[$driver getInst] isDoNotTouch]} {
      continue
    }
    set driver_master [[[$driver getInst] getMaster] getName]
    if {[lsearch -exact $clock_buffers $driver_master] >= 0 || [string match ICG* $driver_master]} {
      lappend nets $net
    }
  }
  return $nets
}

# The tree builder leaves a clock gate's net of few sinks as it is, however
# wide. Such nets are fitted before the tree is built, so that it balances the
# buffers that a wide one gets.
set changed 0
foreach net [leaf_nets] {
  if {[string match ICG* [[[[$net getFirstOutput] getInst] getMaster] getName]]
      && [llength [$net getITerms]] <= $clock_leaf_max_sinks + 1} {
    incr changed [fit_leaf $net]
  }
}
puts "clock tree: $changed cells added or moved behind clock gates"
detailed_placement

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$tree_options

set block [ord::get_db_block]
set leaf_nets [leaf_nets]
set changed 0
foreach net $leaf_nets {
  incr changed [fit_leaf $net]
}
puts "clock tree: [llength $leaf_nets] leaf nets, $changed leaf buffers added or moved"
detailed_placement

# the spare flip-flops, left free for the tree builder, are held from here on
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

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
