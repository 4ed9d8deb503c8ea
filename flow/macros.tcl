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

# north row: back-to-back pairs of 256x128, read data at the lower end
set pairs {
  {u_context_store u_bank0_header0 u_bank0_header1}
  {u_context_store u_bank0_header2 u_bank0_header3}
  {u_context_store u_bank1_header0 u_bank1_header1}
  {u_context_store u_bank1_header2 u_bank1_header3}
  {u_match u_way0_key u_way1_key}
  {u_match u_way2_key u_way3_key}
}
set placed {}
set macro_width [width_of [find_macro u_context_store u_bank0_header0 fakeram_256x128]]
set macro_height [height_of [find_macro u_context_store u_bank0_header0 fakeram_256x128]]
set pair_pitch [expr {2 * $macro_width + $macro_channel}]
set row_width [expr {[llength $pairs] * $pair_pitch - $macro_channel}]

# space left over widens both strips alike
set strip [expr {($core_urx - $core_llx - $row_width) / 2}]
if {$strip < $macro_strip} {
  error "macros: north row needs [expr {$row_width + 2 * $macro_strip}] um, core is [expr {$core_urx - $core_llx}] um"
}
set north_y [expr {$core_ury - $macro_height}]
set column 0
foreach pair $pairs {
  lassign $pair unit west east
  set x [expr {$core_llx + $strip + $column * $pair_pitch}]
  place_firm [find_macro $unit $west fakeram_256x128] $x $north_y R0
  place_firm [find_macro $unit $east fakeram_256x128] [expr {$x + $macro_width}] $north_y MY
  set west_x($west) $x
  set east_x($east) [expr {$x + $macro_width}]
  incr column
}

# south row: mirrored in y, each short macro under the north macro whose channel it shares
proc place_under {unit name master north_name side} {
  set inst [find_macro $unit $name $master]
  if {$side eq "west"} {
    set x $::west_x($north_name)
    set orientation MX
  } else {
    set x [expr {$::east_x($north_name) + $::macro_width - [width_of $inst]}]
    set orientation R180
  }
  place_firm $inst $x $::core_lly $orientation
}

place_under u_ready_lists u_links fakeregfile_128x64 u_bank0_header1 east
place_under u_context_store u_bank0_state fakeram_256x64 u_bank0_header2 west
place_under u_context_store u_bank1_state fakeram_256x64 u_bank1_header0 west
place_under u_program u_memory fakeram7_64x256 u_bank1_header2 west
place_under u_match u_way0_action fakeram7_256x32 u_way0_key west
place_under u_match u_way1_action fakeram7_256x32 u_way1_key east
place_under u_match u_way2_action fakeram7_256x32 u_way2_key west
place_under u_match u_way3_action fakeram7_256x32 u_way3_key east

if {[llength $placed] != [llength $macros]} {
  error "macros: placed [llength $placed] of [llength $macros]"
}

# soft blockages keep the global placer out of the north channels, leaving them to buffers
for {set column 1} {$column < [llength $pairs]} {incr column} {
  set x1 [expr {$core_llx + $strip + $column * $pair_pitch - $macro_channel}]
  set x2 [expr {$x1 + $macro_channel}]
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($north_y * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($core_ury * $dbu)}]]
  $blockage setSoft
}

write_db $build_dir/3_macros.odb
