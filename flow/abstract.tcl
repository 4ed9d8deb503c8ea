source flow/settings.tcl
read_db $build_dir/final.odb

# Supply pins on M8 and M9 only, where the top lands its grid. The database
# also gives VDD and VSS pin shapes on the rails and the M6 stripes, and its
# grid wires would add more, so this session keeps just the two top layers.
set block [ord::get_db_block]
set pin_layers {M8 M9}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    odb::dbSWire_destroy $swire
  }
  set bterm [$block findBTerm $net]
  set kept {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getName] in $pin_layers} {
        lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  if {![llength $kept]} {
    error "abstract: $net has no pin on [join $pin_layers { or }]"
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape $kept {
    odb::dbBox_create $bpin {*}$shape
  }
  $bpin setPlacementStatus FIRM
  puts "abstract: $net pin has [llength $kept] shapes on [join $pin_layers { and }]"
}

write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$design_top.lef
