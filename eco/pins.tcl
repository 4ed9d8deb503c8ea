source flow/settings.tcl
source flow/clock_report.tcl
source eco/settings.tcl
source eco/procs.tcl
read_db $build_dir/final.odb
source flow/load_corners.tcl

# the base layout against the new budgets
extract $eco_dir/0_base.spef
write_reports $eco_dir/0_base

# fill goes back in at the end, around whatever the repair moves; decap, which
# the kit's abstracts also class as spacers, stays
foreach inst [[ord::get_db_block] getInsts] {
  if {[lsearch -exact $filler_cells [[$inst getMaster] getName]] >= 0} {
    odb::dbInst_destroy $inst
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# east link pins, south to north
set pins {}
foreach port [get_ports $east_ports] {
  set bterm [$block findBTerm [get_full_name $port]]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pins [list [$box yCenter] $bterm $bpin $box]
    }
  }
}
set pins [lsort -integer -index 0 $pins]
set low [expr {[$die yMin] + [lindex $east_base_span 0] * [$die dy]}]
set high [expr {[$die yMin] + [lindex $east_base_span 1] * [$die dy]}]
if {[lindex $pins 0 0] < $low || [lindex $pins end 0] > $high} {
  error "pins: the base's east pins are not inside the span $east_base_span"
}

# a shift that is a whole number of tracks on every pin layer
set step 1
foreach entry $pins {
  set layer [[lindex $entry 3] getTechLayer]
  set grid [$block findTrackGrid $layer]
  set tracks [$grid getGridY]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set common $step
  set other $pitch
  while {$other} {
    lassign [list $other [expr {$common % $other}]] common other
  }
  set step [expr {$step / $common * $pitch}]
  set on_track([$layer getName]) $tracks
}
set shift [expr {round($east_shift * [$die dy] / $step) * $step}]
puts [format "pins: %d east pins move %.3f um south (%.4f of the edge, %d steps of %.3f um)" \
  [llength $pins] [expr {double($shift) / $dbu}] [expr {double($shift) / [$die dy]}] \
  [expr {$shift / $step}] [expr {double($step) / $dbu}]]

foreach entry $pins {
  lassign $entry y bterm bpin box
  set layer [$box getTechLayer]
  set corners [list [$box xMin] [expr {[$box yMin] - $shift}] [$box xMax] [expr {[$box yMax] - $shift}]]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer {*}$corners
}

# each pin on a track of its layer, inside the new span, in the old order
set low [expr {[$die yMin] + [lindex $east_eco_span 0] * [$die dy]}]
set high [expr {[$die yMin] + [lindex $east_eco_span 1] * [$die dy]}]
set order {}
foreach entry $pins {
  set bterm [lindex $entry 1]
  set boxes [[lindex [$bterm getBPins] 0] getBoxes]
  if {[llength [$bterm getBPins]] != 1 || [llength $boxes] != 1} {
    error "pins: [$bterm getName] has more than one shape"
  }
  set box [lindex $boxes 0]
  set y [$box yCenter]
  if {$y != [lindex $entry 0] - $shift} {
    error "pins: [$bterm getName] moved by [expr {[lindex $entry 0] - $y}] instead of $shift"
  }
  if {$y - [$box dy] / 2 < $low || $y + [$box dy] / 2 > $high} {
    error "pins: [$bterm getName] at y [expr {double($y) / $dbu}] um is outside the span $east_eco_span"
  }
  if {[lsearch -exact -integer -sorted $on_track([[$box getTechLayer] getName]) $y] < 0} {
    error "pins: [$bterm getName] at y [expr {double($y) / $dbu}] um is off the tracks of [[$box getTechLayer] getName]"
  }
  lappend order [list $y [$bterm getName]]
}
if {[lmap entry [lsort -integer -index 0 $order] {lindex $entry 1}] ne [lmap entry $pins {[lindex $entry 1] getName}]} {
  error "pins: the east pins changed order"
}
set first [lindex $order 0 0]
set last [lindex $order end 0]
puts [format "pins: east link now from %.2f%% to %.2f%% of the edge" \
  [expr {100.0 * ($first - [$die yMin]) / [$die dy]}] [expr {100.0 * ($last - [$die yMin]) / [$die dy]}]]

write_db $eco_dir/1_pins.odb
