source flow/settings.tcl
read_db $build_dir/8_scan_stitch.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# standard-cell region: the rows, which end at every macro's halo
set rows_file $build_dir/8_spares_rows.txt
set handle [open $rows_file w]
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $handle [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $handle

set sites_file $build_dir/8_spares_sites.txt
puts [exec $::env(PYTHON) flow/spare_sites.py --rows $rows_file --step $spare_sample_step \
  --radius $spare_cover_radius --out $sites_file]
set handle [open $sites_file]
set centres [split [string trim [read $handle]] \n]
close $handle

set tie_master [$db findMaster $spare_tie_cell]
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
    set tie_output [$mterm getName]
  }
}
set row_height [expr {double([$tie_master getHeight]) / $dbu}]
set core [$block getCoreArea]

# each cluster: the spare cells in a few rows around its centre, inputs on tie cells of its own
set cluster 0
set spare_count 0
set tie_count 0
foreach centre $centres {
  lassign $centre centre_x centre_y
  set prefix [format "spare_%02d" $cluster]
  set cells {}
  set index 0
  foreach name $spare_cells {
    set inst [odb::dbInst_create $block [$db findMaster $name] ${prefix}_$index]
    lappend cells $inst
    incr index
  }

  set inputs {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        lappend inputs $iterm
      }
    }
  }
  set ties [expr {int(ceil([llength $inputs] / double($spare_tie_fanout)))}]
  for {set tie 0} {$tie < $ties} {incr tie} {
    set inst [odb::dbInst_create $block $tie_master ${prefix}_tie$tie]
    # a net apart from its cell's name, since a Verilog reader takes both as one
    set net [odb::dbNet_create $block ${prefix}_low$tie]
    [$inst findITerm $tie_output] connect $net
    foreach iterm [lrange $inputs [expr {$tie * $spare_tie_fanout}] [expr {($tie + 1) * $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend cells $inst
  }

  # rows of about equal length, centred on the site, for the legalizer to settle
  set width 0
  foreach inst $cells {
    set width [expr {$width + [[$inst getMaster] getWidth] / double($dbu)}]
  }
  set row_length [expr {$width / $spare_cluster_rows}]
  set y [expr {$centre_y - $spare_cluster_rows * $row_height / 2.0}]
  set x [expr {$centre_x - $row_length / 2.0}]
  foreach inst $cells {
    set cell_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    if {$x + $cell_width > $centre_x + $row_length / 2.0 + 0.5} {
      set x [expr {$centre_x - $row_length / 2.0}]
      set y [expr {$y + $row_height}]
    }
    set place_x [expr {min(max($x, [$core xMin] / double($dbu)), [$core xMax] / double($dbu) - $cell_width)}]
    set place_y [expr {min(max($y, [$core yMin] / double($dbu)), [$core yMax] / double($dbu) - $row_height)}]
    $inst setLocation [expr {round($place_x * $dbu)}] [expr {round($place_y * $dbu)}]
    $inst setPlacementStatus PLACED
    set x [expr {$x + $cell_width}]
  }

  # the spare flip-flop stays free until the clock tree is built
  foreach inst $cells {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  incr spare_count [llength $spare_cells]
  incr tie_count $ties
  incr cluster
}
global_connect
puts "spares: $cluster clusters, $spare_count spare cells, $tie_count tie cells"

write_db $build_dir/8_spares.odb
