source flow/settings.tcl
read_db $build_dir/3_macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {double([$die dy]) / $dbu}]

proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# west link: control first, then metadata and header in bit order from the south
set west_low [expr {[lindex $west_span 0] * $die_height}]
set west_high [expr {[lindex $west_span 1] * $die_height}]
set_io_pin_constraint -pin_names [ports {in_valid in_ready in_meta* in_header*}] -group -order
set_io_pin_constraint -pin_names [ports {in_valid in_ready in_meta* in_header*}] \
  -region left:$west_low-$west_high

# east link: the same order as the west
set east_low [expr {[lindex $east_span 0] * $die_height}]
set east_high [expr {[lindex $east_span 1] * $die_height}]
set_io_pin_constraint -pin_names [ports {out_valid out_ready out_meta* out_header*}] -group -order
set_io_pin_constraint -pin_names [ports {out_valid out_ready out_meta* out_header*}] \
  -region right:$east_low-$east_high

# south edge: register port, scan, clocks and resets, in the gaps of the south macro row
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMin] - [[$block getCoreArea] yMin] < $dbu} {
      lappend spans [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    }
  }
}
set exclusions {}
set gaps {}
set x [expr {double([$core xMin]) / $dbu}]
foreach span [lsort -real -index 0 $spans] {
  lassign $span low high
  lappend exclusions -exclude bottom:$low-$high
  if {$low > $x} {
    lappend gaps [list $x $low]
  }
  set x [expr {max($x, $high)}]
}
lappend gaps [list $x [expr {double([$core xMax]) / $dbu}]]

if {$south_pin_order eq ""} {
  set_io_pin_constraint -pin_names [ports {clk rst_n cfg_* scan_en}] -region bottom:*

  # each chain's scan_in and scan_out take the middle of one of 32 equal shares of
  # the free south edge, west to east, beside the column that its chain is stitched from
  set free 0.0
  foreach gap $gaps {
    set free [expr {$free + [lindex $gap 1] - [lindex $gap 0]}]
  }
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set offset [expr {($chain + 0.5) * $free / $scan_chains}]
    foreach gap $gaps {
      lassign $gap low high
      if {$offset <= $high - $low} {
        set centre [expr {min(max($low + $offset, $low + 2.0), $high - 2.0)}]
        break
      }
      set offset [expr {$offset - ($high - $low)}]
    }
    set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
      -region bottom:[expr {$centre - 1.5}]-[expr {$centre + 1.5}]
  }
}

# A level that keeps another layout's south pin order places each pin, west to
# east, on the layer and at the share of the free south edge that the order
# file gives, on the next track of its layer that is clear of the macros and
# the stripes and three tracks past the last pin of that layer.
if {$south_pin_order ne ""} {
  set blocked {}
  foreach span $spans {
    lappend blocked $span
  }
  foreach stripe $core_stripes {
    lassign $stripe layer width spacing pitch offset
    if {$layer ni $vertical_pin_layers} {
      continue
    }
    for {set centre [expr {$core_llx + $offset}]} {$centre - $width / 2 < $core_urx} {set centre [expr {$centre + $pitch}]} {
      lappend blocked [list [expr {$centre - $width / 2 - 0.1}] [expr {$centre + $width / 2 + $spacing + $width + 0.1}]]
    }
  }
  set free 0.0
  foreach gap $gaps {
    set free [expr {$free + [lindex $gap 1] - [lindex $gap 0]}]
  }
  foreach layer $vertical_pin_layers {
    set grid [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridPatternX 0]
    lassign $grid track_origin track_count track_step
    set origin($layer) [expr {double($track_origin) / $dbu}]
    set step($layer) [expr {double($track_step) / $dbu}]
    set last($layer) -1e9
  }
  set pin_size(M5) {0.024 0.084}
  set pin_size(M7) {0.032 0.069}
  set previous -1e9
  set count 0
  set order [open $south_pin_order]
  while {[gets $order line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line name layer share
    if {[$block findBTerm $name] eq "NULL" || $layer ni $vertical_pin_layers} {
      error "pins: $south_pin_order names $name on $layer, which is not a south pin of this design"
    }
    set offset [expr {$share * $free}]
    foreach gap $gaps {
      lassign $gap low high
      set target $high
      if {$offset <= $high - $low} {
        set target [expr {$low + $offset}]
        break
      }
      set offset [expr {$offset - ($high - $low)}]
    }
    set target [expr {max($target, $previous + $step(M5), $last($layer) + 3 * $step($layer), $core_llx + 2.0)}]
    set track [expr {int(ceil(($target - $origin($layer)) / $step($layer) - 1e-6))}]
    while 1 {
      set x [expr {$origin($layer) + $track * $step($layer)}]
      if {$x > $core_urx - 2.0} {
        error "pins: no room for $name on the south edge after [format %.3f $previous] um"
      }
      set clear 1
      foreach span $blocked {
        lassign $span low high
        if {$x + 0.05 > $low && $x - 0.05 < $high} {
          set clear 0
          break
        }
      }
      if {$clear} {
        break
      }
      incr track
    }
    lassign $pin_size($layer) width height
    place_pin -pin_name $name -layer $layer -location [list $x [expr {$height / 2}]] -pin_size [list $width $height] \
      -force_to_die_boundary
    set previous $x
    set last($layer) $x
    incr count
  }
  close $order
  puts "pins: $count south pins placed in the order of $south_pin_order"
}

# The stripes of the grid run out to the core edge, which is the die edge, so
# south pins keep 0.1 um clear of each pair of M5 and M7 stripes. The link
# buses fit on their spans only without such gaps, and lie on M4, which has
# no stripes. The power stage checks every pin against the stripes.
foreach stripe $core_stripes {
  lassign $stripe layer width spacing pitch offset
  if {$layer ni $vertical_pin_layers} {
    continue
  }
  for {set centre [expr {$core_llx + $offset}]} {$centre - $width / 2 < $core_urx} {set centre [expr {$centre + $pitch}]} {
    set low [expr {max($core_llx, $centre - $width / 2 - 0.1)}]
    set high [expr {min($core_urx, $centre + $width / 2 + $spacing + $width + 0.1)}]
    lappend exclusions -exclude bottom:[format %.3f $low]-[format %.3f $high]
  }
}

# three tracks between link pins spread each bus over most of its span
place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layers \
  -min_distance 3 -min_distance_in_tracks -corner_avoidance 2.0 {*}$exclusions

write_db $build_dir/4_pins.odb
