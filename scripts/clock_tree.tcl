source flow/settings.tcl

set report [open $::env(CLOCK_REPORT) w]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(CLOCK_DEF)

# the tree is built once no register, clock gate or macro hangs on a clock port's own net
set block [ord::get_db_block]
set built 1
foreach port {clk cfg_clk} {
  set direct 0
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]} {
      incr direct
    }
  }
  puts $report "tree $port [expr {$direct ? "absent" : "built"}] $direct"
  if {$direct} {
    set built 0
  }
}
if {!$built} {
  close $report
  exit
}

# the leaf report is taken at the typical corner, the sink arrivals at the slow one
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
if {$corner eq "typical"} {
  foreach vt $cell_vts {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib*] 0]
    }
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
  }
  foreach macro $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
} elseif {$corner eq "slow"} {
  source flow/libraries.tcl
} else {
  error "clock tree: no corner $corner"
}
puts $report "corner $corner"
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "sdc/rde_func.sdc"}]
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  puts $report "parasitics $::env(CLOCK_SPEF)"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  puts $report "parasitics estimated from placement"
}

proc is_flop {inst} {
  regexp {^(SDF|DFF)} [get_property $inst ref_name]
}

proc clock_pin {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      return $pin
    }
  }
  error "clock tree: [get_full_name $inst] has no CLK pin"
}

# arrival midway between early and late, at the slow corner, in ps
proc sink_line {class side pin} {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {![llength $clocks]} {
    return "unclocked $class $side [get_full_name $pin]"
  }
  set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  format "sink %s %s %s %.2f %.2f %s" [join $clocks ,] $class $side $arrival [get_property $pin slew_max_rise] \
    [get_full_name $pin]
}

# leaf nets: every net on a register clock pin, with its driver, its loads, the
# half-perimeter of the cell centres of both, and the worst slew at its register pins
proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

if {$corner eq "typical"} {
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  set registers {}
  foreach inst [get_cells -hierarchical *] {
    if {![is_flop $inst] || [string match spare_* [get_full_name $inst]]} {
      continue
    }
    set pin [clock_pin $inst]
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
      error "clock tree: [get_full_name $pin] is on no net"
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set name [$net getName]
    dict incr registers $name
    if {![dict exists $leaves $name] || $slew > [dict get $leaves $name slew]} {
      dict set leaves $name [dict create net $net slew $slew pin [get_full_name $pin]]
    }
  }
  dict for {name leaf} $leaves {
    set net [dict get $leaf net]
    set driver "-"
    set points {}
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      lappend points [centre [[$iterm getInst] getBBox]]
      if {[$iterm isOutputSignal]} {
        set driver [[[$iterm getInst] getMaster] getName]
      } else {
        incr sinks
      }
    }
    foreach bterm [$net getBTerms] {
      lappend points [centre [$bterm getBBox]]
      set driver "port:[$bterm getName]"
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    puts $report [format "leaf %d %d %.3f %.2f %s %s %s" $sinks [dict get $registers $name] $span \
      [dict get $leaf slew] $driver $name [dict get $leaf pin]]
  }
  puts $report "leaves [dict size $leaves]"
  close $report
  exit
}

# port registers: launch to an output or capture from an input through logic alone
set sides {
  west {in_valid in_header[*] in_meta[*]} {in_ready}
  east {out_ready} {out_valid out_header[*] out_meta[*]}
  south {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]} {cfg_ack cfg_rdata[*]}
}
set port_flops {}
foreach {side inputs outputs} $sides {
  set flops {}
  foreach inst [get_fanout -from [get_ports $inputs] -flat -endpoints_only -only_cells] {
    if {[is_flop $inst]} {
      dict set flops [get_full_name $inst] $inst
    }
  }
  foreach inst [get_fanin -to [get_ports $outputs] -flat -startpoints_only -only_cells] {
    if {[is_flop $inst]} {
      dict set flops [get_full_name $inst] $inst
    }
  }
  dict for {name inst} $flops {
    puts $report [sink_line port $side [clock_pin $inst]]
    dict set port_flops $name 1
  }
}

set macros {}
set macro_pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
        incr macro_pins
      }
    }
  }
}

# the spare flip-flops, clocked by a tie cell, are no sinks
set written 0
foreach inst [get_cells -hierarchical *] {
  if {[dict exists $macros [get_full_name $inst]]} {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin lib_pin_name] in {clk rclk wclk}} {
        puts $report [sink_line macro - $pin]
        incr written
      }
    }
  } elseif {[is_flop $inst] && ![dict exists $port_flops [get_full_name $inst]]
      && ![string match spare_* [get_full_name $inst]]} {
    puts $report [sink_line register - [clock_pin $inst]]
  }
}
if {$written != $macro_pins} {
  error "clock tree: $written of $macro_pins SRAM clock pins found in the timing graph"
}

close $report
