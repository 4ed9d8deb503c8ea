source flow/settings.tcl
set metal_dir $::env(METAL_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $metal_dir/1_patch.def
set block [ord::get_db_block]

set handle [open $metal_dir/1_patch.nets]
set changed [dict create]
foreach name [split [string trim [read $handle]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route: changed net $name is not in 1_patch.def"
  }
  dict set changed $name $net
}
close $handle

# The router moves wires of other nets to make way, even fixed ones or those
# under dont_touch. So every net but the changed ones becomes a special net,
# its shapes special wires, which the routers only avoid. This session is
# scratch, and only the changed nets' new wiring is taken from it.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {[dict exists $changed [$net getName]]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "route: $held nets held with $held_shapes shapes, [dict size $changed] nets to route"

set cells [llength [$block getInsts]]
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route

# ASAP7's technology LEF has no antenna rule. Where a LEF has them, the
# global routes are repaired by layer changes alone, since a diode is a new cell.
set antenna_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule] || [$layer hasOxide2AntennaRule]} {
    incr antenna_layers
  }
}
puts "route: $antenna_layers layers with antenna rules"
if {$antenna_layers} {
  repair_antennas -jumper_only
}

set top_layer [lindex [split $signal_layers -] 1]
detailed_route -output_drc $metal_dir/2_route_drc.rpt -top_routing_layer $top_layer -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations left by the router"
if {$violations > 0} {
  error "route: the router left $violations violations, listed in $metal_dir/2_route_drc.rpt"
}
set antenna_violations [check_antennas -report_file $metal_dir/2_route_antenna.rpt]
if {$antenna_violations > 0} {
  error "route: $antenna_violations antenna violations"
}

# no cell is added, and every changed net with two pins or more has a wire again
if {[llength [$block getInsts]] != $cells} {
  error "route: the routers changed the cell count from $cells to [llength [$block getInsts]]"
}
set open {}
dict for {name net} $changed {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open $name
  }
}
if {[llength $open]} {
  error "route: [llength $open] changed nets have no wire: [lrange $open 0 9]"
}

write_def $metal_dir/2_route_changed.def
