source flow/settings.tcl
source flow/clock_report.tcl
source eco/settings.tcl
source eco/procs.tcl
read_db $eco_dir/3_buffers.odb
source flow/load_corners.tcl
read_spef -corner slow $eco_dir/3_buffers.spef
read_spef -corner fast $eco_dir/3_buffers.spef

set block [ord::get_db_block]
freeze_clock_tree $block

# Repair keeps every cell of the base where it stands, and removes none, so
# that only the cells it adds or resizes need places and wires. The router
# moves neighbouring wires too, so each round is extracted and repaired again
# until a round changes nothing.
for {set round 1} {$round <= $eco_repair_rounds} {incr round} {
  set before [cell_states $block]
  set nets_before [dict create]
  foreach net [$block getNets] {
    dict set nets_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }

  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
  repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_cell_moves -skip_last_gasp \
    {*}$hold_options

  lassign [changed_cells $block $before] changed removed
  if {[llength $removed]} {
    error "repair: [llength $removed] cells removed, such as [lindex $removed 0]"
  }
  puts "repair: round $round, [llength $changed] cells added or resized"
  if {![llength $changed]} {
    break
  }
  global_connect
  legalize $changed
  check_placement -verbose

  # nets whose cells changed, or whose pins were joined anew
  set nets [cell_nets $changed]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]} {
      lappend nets $net
    }
  }
  reroute [lsort -unique $nets] $eco_dir/4_repair
  extract $eco_dir/4_repair.spef
}
if {$round > $eco_repair_rounds} {
  error "repair: still changing cells after $eco_repair_rounds rounds"
}

write_reports $eco_dir/4_repair
write_clock_report $eco_dir/4_repair_clock.rpt

write_db $eco_dir/4_repair.odb
