# mid-point of early and late arrival of the rising edge at each register
# clock pin, in ps; macros and clock gates are left out, as in the port budgets
proc register_arrivals {clock corner} {
  set head "([get_name [get_clocks $clock]] ^) r "
  set arrivals [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[is_block $inst] || [get_property $inst is_clock_gate]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2}]
    }
  }
  return $arrivals
}

proc is_block {inst} {
  [[[ord::get_db_block] findInst [get_full_name $inst]] getMaster] isBlock
}

proc sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# clock pins of the registers that a port reaches or that drive a port
proc port_register_pins {} {
  set inputs {}
  foreach port [all_inputs] {
    if {![get_property $port is_clock] && [get_full_name $port] ni $::unbudgeted_inputs} {
      lappend inputs $port
    }
  }
  set pins [dict create]
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set inst [[get_property $end endpoint] instance]
    foreach clock_pin [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"] {
      dict set pins [get_full_name $clock_pin] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} {
      dict set pins [get_full_name $pin] 1
    }
  }
  return $pins
}

proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input && is_clock == 1"] {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc write_clock_report {file} {
  set port_pins [port_register_pins]
  set out [open $file w]
  foreach clock {clk cfg_clk} {
    foreach corner {slow fast} {
      set arrivals [register_arrivals $clock $corner]
      set values [dict values $arrivals]
      set average [mean $values]
      set worst_port 0.0
      set worst_pin ""
      set ports 0
      dict for {pin time} $arrivals {
        if {[dict exists $port_pins $pin]} {
          incr ports
          if {abs($time - $average) > $worst_port} {
            set worst_port [expr {abs($time - $average)}]
            set worst_pin $pin
          }
        }
      }
      puts $out [format "%-8s %-5s registers %5d  insertion min %6.1f mean %6.1f max %6.1f  skew %5.1f  port registers %4d, worst %5.1f from the mean at %s" \
        $clock $corner [llength $values] [tcl::mathfunc::min {*}$values] $average [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $ports $worst_port $worst_pin]
      set means($clock,$corner) $average
    }
  }
  puts $out ""
  puts $out [format "%-52s %8s %8s %8s %8s %10s" "macro clock pin" "slow" "to mean" "fast" "to mean" "slew slow"]
  foreach pin [macro_clock_pins] {
    set slow [pin_arrival $pin slow]
    set fast [pin_arrival $pin fast]
    puts $out [format "%-52s %8.1f %8.1f %8.1f %8.1f %10.1f" [get_full_name $pin] $slow [expr {$slow - $means(clk,slow)}] \
      $fast [expr {$fast - $means(clk,fast)}] [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]]
  }
  close $out
}

proc worst_slack {corner side} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc write_slack_report {file} {
  set out [open $file w]
  foreach corner {slow fast} {
    foreach {side name} {max setup min hold} {
      set worst [worst_slack $corner $side]
      set total 0.0
      set count 0
      foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $end slack]}]
        incr count
      }
      puts $out [format "%-5s %-5s worst %7.1f ps  total %9.1f ps  failing endpoints %d" $corner $name $worst $total $count]
    }
  }
  close $out
}
