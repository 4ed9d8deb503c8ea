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

source flow/libraries.tcl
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

set written 0
foreach inst [get_cells -hierarchical *] {
  if {[dict exists $macros [get_full_name $inst]]} {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin lib_pin_name] in {clk rclk wclk}} {
        puts $report [sink_line macro - $pin]
        incr written
      }
    }
  } elseif {[is_flop $inst] && ![dict exists $port_flops [get_full_name $inst]]} {
    puts $report [sink_line register - [clock_pin $inst]]
  }
}
if {$written != $macro_pins} {
  error "clock tree: $written of $macro_pins SRAM clock pins found in the timing graph"
}

close $report
