# worst paths through the link ports, setup at the slow corner and hold at the fast one
proc write_port_report {file} {
  set groups [list \
    "west inputs" [get_ports {in_valid in_meta[*] in_header[*]}] from \
    "in_ready" [get_ports in_ready] to \
    "east outputs" [get_ports {out_valid out_meta[*] out_header[*]}] to \
    "out_ready" [get_ports out_ready] from]
  set out [open $file w]
  foreach {name ports direction} $groups {
    foreach {side corner} {max slow min fast} {
      puts $out "\n$name, [expr {$side eq "max" ? "setup" : "hold"}] at the $corner corner"
      with_output_to_variable text [list report_checks -$direction $ports -path_delay $side -scene $corner \
        -group_path_count 3 -endpoint_path_count 1 -format end -digits 1]
      puts $out $text
    }
  }
  close $out
}

proc write_reports {prefix} {
  write_slack_report ${prefix}_slack.rpt
  write_port_report ${prefix}_ports.rpt
  report_checks -path_delay max -scene slow -group_path_count 3 -format full_clock_expanded -digits 1 \
    > ${prefix}_setup.rpt
  report_checks -path_delay min -scene fast -group_path_count 3 -format full_clock_expanded -digits 1 \
    > ${prefix}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_limits.rpt
}

# the kit has one set of extraction rules, for both corners
proc extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# wires of the given nets are destroyed and routed again, the rest stay
proc reroute {nets prefix} {
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  puts "route: [llength $nets] nets routed again"

  detailed_route -output_drc ${prefix}_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  puts "route: $violations violations left by the router"
  if {$violations > 0} {
    error "route: the router left $violations violations, listed in ${prefix}_drc.rpt"
  }
  set open {}
  foreach net $nets {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend open [$net getName]
    }
  }
  if {[llength $open]} {
    error "route: [llength $open] nets have no wire: [lrange $open 0 9]"
  }
}

# every net on a cell
proc cell_nets {insts} {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets $net 1
      }
    }
  }
  return [dict keys $nets]
}

# the clock tree and every clock net stay as built
proc freeze_clock_tree {block} {
  set cells 0
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    $net setDoNotTouch 1
    incr nets
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 1
        incr cells
      }
    }
  }
  puts "clock tree: $nets clock nets and $cells clock cells held"
}

# Every cell but the given ones is locked, so the legalizer moves only those.
proc legalize {movable} {
  set free [dict create]
  foreach inst $movable {
    dict set free $inst 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $free $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# master and place of every cell, to find what a repair changed
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# cells added, resized or moved since the given states; names of those removed
proc changed_cells {block states} {
  set changed {}
  set kept [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set kept $name 1
    if {![dict exists $states $name] || [dict get $states $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      lappend changed $inst
    }
  }
  set removed {}
  dict for {name state} $states {
    if {![dict exists $kept $name]} {
      lappend removed $name
    }
  }
  return [list $changed $removed]
}
