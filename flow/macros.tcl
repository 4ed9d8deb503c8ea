source flow/settings.tcl
read_db $build_dir/2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# one wrapper instance by unit and name, whatever separator the netlist uses
proc find_macro {unit name master} {
  set found {}
  foreach inst $::macros {
    if {[regexp "^${unit}\[./\]${name}\[./\]" [$inst getName]] && [[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] instances of $master at $unit.$name"
  }
  return [lindex $found 0]
}

proc place_firm {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  lappend ::placed $inst
}

proc width_of {inst} {
  return [expr {double([[$inst getMaster] getWidth]) / $::dbu}]
}

proc height_of {inst} {
  return [expr {double([[$inst getMaster] getHeight]) / $::dbu}]
}

# north row from the settings, west to east, read data at the lower end of each
# macro, nearest the core; positions are summed in database units so that
# every macro and channel edge is exact
proc dbu_of {microns} {
  return [expr {round($microns * $::dbu)}]
}
set placed {}
set row_dbu 0
set channels 0
foreach item $north_row {
  if {$item eq "channel"} {
    incr row_dbu [dbu_of $macro_channel]
    incr channels
  } else {
    lassign $item unit name orientation
    incr row_dbu [dbu_of [width_of [find_macro $unit $name fakeram_256x128]]]
  }
}
set core_width_dbu [expr {[$core xMax] - [$core xMin]}]
if {($core_width_dbu - $row_dbu) % 2} {
  error "macros: the north row leaves an odd number of database units"
}
set strip [expr {double($core_width_dbu - $row_dbu) / 2 / $dbu}]
if {$strip < $macro_strip} {
  error "macros: north row needs [expr {double($row_dbu) / $dbu + 2 * $macro_strip}] um, core is [expr {double($core_width_dbu) / $dbu}] um"
}
set macro_height [height_of [find_macro u_context_store u_bank0_header0 fakeram_256x128]]
set north_y [expr {$core_ury - $macro_height}]
set x_dbu [expr {[$core xMin] + ($core_width_dbu - $row_dbu) / 2}]
set north_channels {}
foreach item $north_row {
  if {$item eq "channel"} {
    lappend north_channels [list $x_dbu [expr {$x_dbu + [dbu_of $macro_channel]}]]
    incr x_dbu [dbu_of $macro_channel]
    continue
  }
  lassign $item unit name orientation
  set inst [find_macro $unit $name fakeram_256x128]
  place_firm $inst [expr {double($x_dbu) / $dbu}] $north_y $orientation
  set west_x($name) [expr {double($x_dbu) / $dbu}]
  incr x_dbu [dbu_of [width_of $inst]]
  set east_x($name) [expr {double($x_dbu) / $dbu}]
}
puts [format "macros: north row %.3f um with %d channels, edge strips %.3f um" \
  [expr {double($row_dbu) / $dbu}] $channels $strip]

# south row: mirrored in y, each short macro flush with one side of the north macro above it
proc place_under {unit name master north_name side} {
  set inst [find_macro $unit $name $master]
  if {$side eq "west"} {
    set x $::west_x($north_name)
    set orientation MX
  } else {
    set x [expr {$::east_x($north_name) - [width_of $inst]}]
    set orientation R180
  }
  place_firm $inst $x $::core_lly $orientation
}

foreach item $south_row {
  place_under {*}$item
}

if {[llength $placed] != [llength $macros]} {
  error "macros: placed [llength $placed] of [llength $macros]"
}

# The link file's own M4 obstruction stops 0.1 um short of its edges, so the
# router ran wmask nets, each on up to 17 pins of one edge, along the edge
# inside the macro and into its M4 supply pins. Routing obstructions close
# those strips, leaving one M4 spacing beside the pins.
if {$seal_macro_edges} {
  set m4 [[ord::get_db_tech] findLayer M4]
  set m4_spacing [$m4 getSpacing]
  set m5 [[ord::get_db_tech] findLayer M5]
  foreach inst $placed {
    set master [$inst getMaster]
    set width [$master getWidth]
    set obs_low $width
    set obs_high 0
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] eq $m4} {
        set obs_low [expr {min($obs_low, [$box xMin])}]
        set obs_high [expr {max($obs_high, [$box xMax])}]
      }
    }
    set pins_low 0
    set pins_high $width
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne $m4} {
            continue
          }
          if {[$box xMax] <= $obs_low} {
            set pins_low [expr {max($pins_low, [$box xMax] + $m4_spacing)}]
          }
          if {[$box xMin] >= $obs_high} {
            set pins_high [expr {min($pins_high, [$box xMin] - $m4_spacing)}]
          }
        }
      }
    }
    set bbox [$inst getBBox]
    set mirrored [expr {[$inst getOrient] in {MY R180}}]
    foreach strip [list [list $pins_low $obs_low] [list $obs_high $pins_high]] {
      lassign $strip low high
      if {$high <= $low} {
        continue
      }
      if {$mirrored} {
        set x1 [expr {[$bbox xMax] - $high}]
        set x2 [expr {[$bbox xMax] - $low}]
      } else {
        set x1 [expr {[$bbox xMin] + $low}]
        set x2 [expr {[$bbox xMin] + $high}]
      }
      odb::dbObstruction_create $block $m4 $x1 [$bbox yMin] $x2 [$bbox yMax]
      puts [format "macros: M4 closed along %s from %.3f to %.3f um" [$inst getName] \
        [expr {double($x1) / $dbu}] [expr {double($x2) / $dbu}]]
    }

    # M5 beside the pin edge too, so that the spine joining a wmask net's pins
    # stands clear of the edge, as where the base's stripes covered it
    if {$pins_low > 0} {
      set low [expr {-round($pin_spine_clearance * $dbu)}]
      set high [expr {round(0.1 * $dbu)}]
      if {$mirrored} {
        set x1 [expr {[$bbox xMax] - $high}]
        set x2 [expr {[$bbox xMax] - $low}]
      } else {
        set x1 [expr {[$bbox xMin] + $low}]
        set x2 [expr {[$bbox xMin] + $high}]
      }
      odb::dbObstruction_create $block $m5 $x1 [$bbox yMin] $x2 [$bbox yMax]
      puts [format "macros: M5 closed beside the pins of %s from %.3f to %.3f um" [$inst getName] \
        [expr {double($x1) / $dbu}] [expr {double($x2) / $dbu}]]
    }
  }
}

# soft blockages keep the global placer out of the north channels, leaving them to buffers
foreach channel $north_channels {
  lassign $channel x1 x2
  set blockage [odb::dbBlockage_create $block $x1 [dbu_of $north_y] $x2 [$core yMax]]
  $blockage setSoft
}

write_db $build_dir/3_macros.odb
