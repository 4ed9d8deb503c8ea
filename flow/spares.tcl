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

# row segments by distance of their middle from a point, up to 40 rows away,
# and the fixed cells (taps) and placed spares that a new cell may not overlap
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box dy]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isFixed]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc rows_near {x y} {
  global rows
  set near {}
  foreach row $rows {
    lassign $row row_y x0 x1 orient site height
    set distance [expr {abs($row_y + $height / 2 - $y)}]
    if {$x >= $x0 && $x < $x1 && $distance < 40 * $height} {
      lappend near [list $distance $row]
    }
  }
  lmap entry [lsort -integer -index 0 $near] {lindex $entry 1}
}

proc blocked {y x0 x1} {
  global taken
  if {[dict exists $taken $y]} {
    foreach interval [dict get $taken $y] {
      if {$x0 < [lindex $interval 1] && $x1 > [lindex $interval 0]} {
        return [lindex $interval 1]
      }
    }
  }
  return ""
}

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

  # Legal places in rows of about equal length around the centre, FIRM, so that
  # the legalizer moves the placed logic round the cluster and not the cluster
  # through a crowded region.
  set width 0
  set widest 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
    set widest [expr {max($widest, [[$inst getMaster] getWidth])}]
  }
  set row_length [expr {$width / $spare_cluster_rows}]
  set centre_x [expr {round($centre_x * $dbu)}]
  set centre_y [expr {round($centre_y * $dbu)}]
  set pending $cells
  foreach row [rows_near $centre_x $centre_y] {
    lassign $row y x0 x1 orient site
    set start [expr {max(min($centre_x - $row_length / 2, $x1 - $row_length - $widest), $x0)}]
    set x [expr {$x0 + ($start - $x0) / $site * $site}]
    set end [expr {min($x1, $x + $row_length + $widest)}]
    while {[llength $pending]} {
      set inst [lindex $pending 0]
      set cell_width [[$inst getMaster] getWidth]
      if {$x + $cell_width > $end} {
        break
      }
      set blocker [blocked $y $x [expr {$x + $cell_width}]]
      if {$blocker ne ""} {
        set x [expr {$x0 + ($blocker - $x0 + $site - 1) / $site * $site}]
        continue
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict lappend taken $y [list $x [expr {$x + $cell_width}]]
      set x [expr {$x + $cell_width}]
      set pending [lrange $pending 1 end]
    }
    if {![llength $pending]} {
      break
    }
  }
  if {[llength $pending]} {
    error "spares: no room for cluster $prefix at [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]"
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
