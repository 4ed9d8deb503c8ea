source flow/settings.tcl
source flow/clock_report.tcl
read_db $::env(VT_SWAP_ODB)
source flow/load_corners.tcl
read_spef -corner slow $::env(VT_SWAP_SPEF)
read_spef -corner fast $::env(VT_SWAP_SPEF)

# flavours from the least to the most leaky
set flavours {R L SL}
set batch 64

proc flavour_of {master} {
  if {[regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base flavour]} {
    return [list $base $flavour]
  }
  return {}
}

# Cells behind the RTL's wrappers (clock gates, synchronizers) keep their
# flavour. The clock tree is never on a data path, and a path's points begin
# at the launching register's output, so the tree and the registers keep theirs.
proc swappable {inst} {
  set name [get_full_name $inst]
  if {[string match *.u_cell $name]} {
    return 0
  }
  return [expr {[flavour_of [get_property $inst ref_name]] ne ""}]
}

proc set_flavour {inst flavour} {
  lassign [flavour_of [get_property $inst ref_name]] base
  replace_cell $inst ${base}_ASAP7_75t_$flavour
}

proc worst_setup {} {
  set worst [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
  return [get_property $worst slack]
}

# One round takes the worst paths under the margin and steps one cell of each
# up by one flavour: the slowest cell of the lowest flavour on the path, so
# that an RVT cell goes to LVT before any LVT cell on that path goes to SLVT.
proc swap_round {top margin} {
  global batch flavours
  set stepped [dict create]
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count $batch \
    -endpoint_path_count 1 -slack_max $margin]
  if {[llength $paths] == 0} {
    return -1
  }
  foreach path $paths {
    set best {}
    set previous {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [$pin is_driver] && ![$pin is_top_level_port]} {
        set inst [$pin instance]
        set name [get_full_name $inst]
        set delay [expr {$arrival - $previous}]
        set flavour [lindex [flavour_of [get_property $inst ref_name]] 1]
        set rank [lsearch $flavours $flavour]
        if {$flavour ne "" && $rank < [lsearch $flavours $top] && ![dict exists $stepped $name] && [swappable $inst]} {
          if {$best eq "" || $rank < [lindex $best 0] || $rank == [lindex $best 0] && $delay > [lindex $best 1]} {
            set best [list $rank $delay $inst]
          }
        }
      }
      set previous $arrival
    }
    if {$best ne ""} {
      lassign $best rank delay inst
      set_flavour $inst [lindex $flavours [expr {$rank + 1}]]
      dict set stepped [get_full_name $inst] 1
    }
  }
  return [dict size $stepped]
}

proc flavour_counts {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [get_cells *] {
    set flavour [lindex [flavour_of [get_property $inst ref_name]] 1]
    if {$flavour ne ""} {
      dict incr counts $flavour
    }
  }
  return $counts
}

# the flavour of every cell before the swap
set start_flavour [dict create]
foreach inst [get_cells *] {
  set flavour [lindex [flavour_of [get_property $inst ref_name]] 1]
  if {$flavour ne ""} {
    dict set start_flavour [get_full_name $inst] $flavour
  }
}
set slack_before [worst_setup]
write_slack_report $build_dir/13_vt_swap_before_slack.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $build_dir/13_vt_swap_before_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $build_dir/13_vt_swap_before_hold.rpt
puts "vt swap: worst setup [format %.1f $slack_before] ps, cells [flavour_counts]"

# LVT first, then SLVT where LVT does not close the path
set margin $vt_swap_margin
foreach top {L SL} {
  set rounds 0
  while {$rounds < 400} {
    set stepped [swap_round $top $margin]
    if {$stepped <= 0} {
      break
    }
    incr rounds
  }
  puts "vt swap: up to $top, $rounds rounds, worst setup [format %.1f [worst_setup]] ps, cells [flavour_counts]"
}

# Step each swapped cell back down where its own paths keep the margin, the
# cells with the most slack first, until a sweep changes nothing.
set floor [expr {min($margin, [worst_setup])}]
for {set sweep 1} {$sweep <= 3} {incr sweep} {
  set candidates {}
  foreach inst [get_cells *] {
    set name [get_full_name $inst]
    set flavour [lindex [flavour_of [get_property $inst ref_name]] 1]
    if {[dict exists $start_flavour $name] && [lsearch $flavours $flavour] > [lsearch $flavours [dict get $start_flavour $name]]} {
      lappend candidates [list $inst $flavour]
    }
  }
  set lowered 0
  foreach candidate $candidates {
    lassign $candidate inst flavour
    set lower [lindex $flavours [expr {[lsearch $flavours $flavour] - 1}]]
    set_flavour $inst $lower
    set worst 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
    if {$worst < $floor} {
      set_flavour $inst $flavour
    } else {
      incr lowered
    }
  }
  puts "vt swap: sweep $sweep lowered $lowered of [llength $candidates] swapped cells, worst setup [format %.1f [worst_setup]] ps"
  if {$lowered == 0} {
    break
  }
}

# swapped cells by flavour
set report [open $build_dir/13_vt_swap_cells.rpt w]
set changes [dict create]
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set flavour [lindex [flavour_of [get_property $inst ref_name]] 1]
  if {[dict exists $start_flavour $name] && [dict get $start_flavour $name] ne $flavour} {
    dict incr changes "[dict get $start_flavour $name] $flavour"
    puts $report "$name [dict get $start_flavour $name] $flavour"
  }
}
close $report
dict for {change count} $changes {
  puts "vt swap: [lindex $change 0] to [lindex $change 1]: $count cells"
}
set slack_after [worst_setup]
puts "vt swap: worst setup [format %.1f $slack_before] ps before, [format %.1f $slack_after] ps after, cells [flavour_counts]"

write_slack_report $build_dir/13_vt_swap_slack.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $build_dir/13_vt_swap_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $build_dir/13_vt_swap_hold.rpt
write_db $build_dir/13_vt_swap.odb
