source flow/settings.tcl
source flow/clock_report.tcl

# the speed grade runs this stage again on its own database
set hold_input [expr {[info exists ::env(HOLD_INPUT)] ? $::env(HOLD_INPUT) : "12_route"}]
set hold_stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "12_hold"}]
read_db $build_dir/$hold_input.odb
source flow/load_corners.tcl
unset_dont_use $hold_cells

# The flow's two-corner session and its extraction read port hold up to 7 ps
# better than sign-off at FF alone, so the input ports' minimum delay is lowered
# here and their paths are repaired to that much more margin.
if {$port_hold_margin > 0} {
  set_input_delay {*}$::core_edge -min [expr {-$port_hold_margin}] [concat $::west_inputs [get_ports out_ready]]
}

# Sign-off reads hold at the SRAM inputs up to 5.5 ps worse again, so their
# clock pins take that much more hold uncertainty in this session.
if {$macro_hold_margin > 0} {
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $macro_hold_margin}] [macro_clock_pins]
}

define_process_corner -ext_model_index 0 X
set extraction_rules $platform_dir/rcx_patterns.rules

proc extracted_timing {name} {
  global build_dir extraction_rules
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $build_dir/$name.spef
  read_spef -corner slow $build_dir/$name.spef
  read_spef -corner fast $build_dir/$name.spef
  write_slack_report $build_dir/${name}_slack.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $build_dir/${name}_hold.rpt
}

proc standard_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      incr count
    }
  }
  return $count
}

# extracted timing of the routed design, as the router left it
extracted_timing ${hold_stage}_before
set cells_before [standard_cells]

# Hold at the fast corner is repaired on extracted wires to routed_hold_margin,
# above the hold margin of the earlier stages, because routing took 5 to 6 ps
# from the slack that global routing had foretold, and the block's hold reads
# 4 to 6 ps worse again when the chip is timed flat.
set routed_extract_args [list -ext_model_file $extraction_rules]
if {[info commands repair_routed_hold] eq ""} {
  # without a hook: buffer, legalize the new cells alone, and route the touched nets again
  proc repair_routed_hold {margin extract_args} {
    global build_dir hold_options hold_stage
    set block [ord::get_db_block]
    set known [dict create]
    foreach inst [$block getInsts] {
      dict set known [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
    global_route -start_incremental
    repair_timing -hold -hold_margin $margin {*}$hold_options
    detailed_placement
    set touched {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $known $name]} {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
          $inst setPlacementStatus PLACED
        }
        if {[dict get $known $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
          continue
        }
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend touched $net
        }
      }
    }
    foreach net [lsort -unique $touched] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $build_dir/${hold_stage}_drc.rpt -verbose 0
    puts "hold: [llength [lsort -unique $touched]] nets routed again"
  }
}
repair_routed_hold $routed_hold_margin $routed_extract_args
check_placement -verbose
global_connect

set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "hold: the router left $violations violations"
}

extracted_timing $hold_stage
set cells_after [standard_cells]
puts "hold: $cells_before standard cells before, $cells_after after, [expr {$cells_after - $cells_before}] added"
write_clock_report $build_dir/${hold_stage}_clock.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $build_dir/${hold_stage}_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/${hold_stage}_limits.rpt
report_design_area

foreach {corner side floor} [list slow max 0 fast min $hold_margin] {
  if {[worst_slack $corner $side] < $floor} {
    error "hold: $corner $side slack [worst_slack $corner $side] ps is under $floor ps after the repair"
  }
}

write_db $build_dir/$hold_stage.odb
