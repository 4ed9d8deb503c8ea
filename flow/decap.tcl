source flow/settings.tcl
read_db $build_dir/11_global_route.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# No Liberty of the kit describes the decap cells: DECAPxN is taken as N
# inputs of an INVx1 at TT.
set liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_*.lib*]
set text [exec zcat -f $liberty]
if {![regexp {cell \(INVx1_ASAP7_75t_R\).*?pin \(A\).*?capacitance : ([0-9.]+);} $text -> unit_ff]} {
  error "decap: no input capacitance of INVx1_ASAP7_75t_R in $liberty"
}
unset text
set masters {}
foreach name $decap_cells {
  regexp {DECAPx([0-9]+)_} $name -> fingers
  set master [$db findMaster $name]
  lappend masters [list $master [$master getWidth] [expr {$fingers * $unit_ff}]]
}
set masters [lsort -integer -decreasing -index 1 $masters]
set smallest [lindex $masters end 1]

# kept out: the port columns and every spare cluster
set keepout [expr {round($decap_keepout * $dbu)}]
set column [expr {round(($port_column_width + $decap_keepout) * $dbu)}]
set kept [list \
  [list [$core xMin] [$core yMin] [expr {[$core xMin] + $column}] [$core yMax]] \
  [list [expr {[$core xMax] - $column}] [$core yMin] [$core xMax] [$core yMax]]]
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName]]} {
    regexp {^spare_([0-9]+)_} [$inst getName] -> cluster
    set box [$inst getBBox]
    if {[dict exists $clusters $cluster]} {
      lassign [dict get $clusters $cluster] x0 y0 x1 y1
      dict set clusters $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
dict for {cluster box} $clusters {
  lassign $box x0 y0 x1 y1
  lappend kept [list [expr {$x0 - $keepout}] [expr {$y0 - $keepout}] [expr {$x1 + $keepout}] [expr {$y1 + $keepout}]]
}

# clock cells, register clock pins by bin, and macro edges
set bin [expr {round($decap_bin * $dbu)}]
set reach [expr {round($decap_clock_reach * $dbu)}]
set clock_cells [dict create]
set registers [dict create]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$master isBlock]} {
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } elseif {[lsearch -exact $clock_buffers $name] >= 0 || [string match ICG* $name]} {
    dict lappend clock_cells "[expr {$x / $reach}],[expr {$y / $reach}]" [list $x $y]
  } elseif {[regexp {^(SDF|DFF)} $name] && ![string match spare_* [$inst getName]]} {
    dict incr registers "[expr {$x / $bin}],[expr {$y / $bin}]"
  }
}

proc inside {x0 x1 y0 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

proc near_clock {x y} {
  global clock_cells reach
  set i [expr {$x / $reach}]
  set j [expr {$y / $reach}]
  foreach di {-1 0 1} {
    foreach dj {-1 0 1} {
      set key "[expr {$i + $di}],[expr {$j + $dj}]"
      if {![dict exists $clock_cells $key]} {
        continue
      }
      foreach point [dict get $clock_cells $key] {
        if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $reach} {
          return 1
        }
      }
    }
  }
  return 0
}

# free intervals of every row
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set gaps {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set site [[$row getSite] getWidth]
  set cursor [$box xMin]
  set cells [expr {[dict exists $occupied $y] ? [lsort -integer -index 0 [dict get $occupied $y]] : {}}]
  foreach cell [concat $cells [list [list [$box xMax] [$box xMax]]]] {
    lassign $cell x0 x1
    if {$x1 <= [$box xMin] || $x0 < $cursor && $x1 <= $cursor} {
      continue
    }
    set end [expr {min($x0, [$box xMax])}]
    if {$end - $cursor >= $smallest} {
      lappend gaps [list $cursor $end $y [$row getOrient]]
    }
    set cursor [expr {max($cursor, $x1)}]
    if {$cursor >= [$box xMax]} {
      break
    }
  }
}

# decap is FIRM, so that the legalizer of later stages places new cells round it

# priority: beside clock cells, then the bins with most register clock pins,
# then beside macros, whose supply pins the gaps along their edges face
set height [[lindex $masters 0 0] getHeight]
set ranked {}
foreach gap $gaps {
  lassign $gap x0 x1 y orient
  if {[inside $x0 $x1 $y [expr {$y + $height}] $kept]} {
    continue
  }
  set x [expr {($x0 + $x1) / 2}]
  set key "[expr {$x / $bin}],[expr {($y + $height / 2) / $bin}]"
  set density [expr {[dict exists $registers $key] ? [dict get $registers $key] : 0}]
  if {[near_clock $x [expr {$y + $height / 2}]]} {
    set rank 0
  } elseif {$density > 0} {
    set rank 1
  } elseif {[inside [expr {$x0 - $reach}] [expr {$x1 + $reach}] [expr {$y - $reach}] [expr {$y + $height + $reach}] $macros]} {
    set rank 2
  } else {
    continue
  }
  lappend ranked [list $rank [expr {-$density}] $y $x0 $x1 $orient]
}
set ranked [lsort -command {apply {{a b} {
  foreach i {0 1 2 3} {
    if {[lindex $a $i] < [lindex $b $i]} { return -1 }
    if {[lindex $a $i] > [lindex $b $i]} { return 1 }
  }
  return 0
}}} $ranked]

set total 0.0
set count 0
set by_rank {0 0 0}
foreach gap $ranked {
  if {$total >= $decap_target_ff} {
    break
  }
  lassign $gap rank density y x0 x1 orient
  set x $x0
  set end [expr {$x0 + int(($x1 - $x0) * $decap_gap_share)}]
  foreach entry $masters {
    lassign $entry master width cap
    while {$x + $width <= $end && $total < $decap_target_ff} {
      set inst [odb::dbInst_create $block $master "decap_$count"]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set x [expr {$x + $width}]
      set total [expr {$total + $cap}]
      lset by_rank $rank [expr {[lindex $by_rank $rank] + 1}]
      incr count
    }
  }
}
global_connect
check_placement -verbose
puts [format "decap: %d cells, %.1f pF (%.3f fF per INVx1 input), %d beside clock cells, %d in register bins, %d beside macros" \
  $count [expr {$total / 1000.0}] $unit_ff {*}$by_rank]
if {$total < $decap_target_ff} {
  error [format "decap: only %.1f pF of %.1f pF found room" [expr {$total / 1000.0}] [expr {$decap_target_ff / 1000.0}]]
}

write_db $build_dir/11_decap.odb
