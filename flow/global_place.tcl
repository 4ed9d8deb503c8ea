source flow/settings.tcl
read_db $build_dir/6_scan_swap.odb
source flow/load_timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# registers and clock gates behind a port, through buffers and inverters
proc port_registers {port} {
  set bterm [$::block findBTerm $port]
  set inward [expr {[$bterm getIoType] eq "INPUT"}]
  set registers {}
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] == $inward} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        foreach other [$inst getITerms] {
          if {[[$other getMTerm] getSigType] eq "SIGNAL" && [$other isOutputSignal] == $inward && [$other getNet] ne "NULL"} {
            lappend nets [$other getNet]
          }
        }
      } elseif {[[$inst getMaster] isSequential]} {
        lappend registers $inst
      }
    }
  }
  return $registers
}

proc column {name ports x1 y1 x2 y2} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}] \
    [expr {round($x2 * $::dbu)}] [expr {round($y2 * $::dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach port $ports {
    foreach inst [port_registers $port] {
      if {[$inst getGroup] eq "NULL"} {
        $group addInst $inst
        incr count
      }
    }
  }
  puts "placement: $count registers in $name"
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return $names
}

# port registers in columns along the link edges; the east column covers the
# base span and the span of the revision that moves the link south, so the
# output registers need not move then
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
column west_registers [port_names {in_*}] \
  $core_llx [expr {$core_lly + [lindex $west_span 0] * $core_height}] \
  [expr {$core_llx + $port_column_width}] [expr {$core_lly + [lindex $west_span 1] * $core_height}]
column east_registers [port_names {out_*}] \
  [expr {$core_urx - $port_column_width}] [expr {$core_lly + [lindex $east_register_span 0] * $core_height}] \
  $core_urx [expr {$core_lly + [lindex $east_register_span 1] * $core_height}]

global_placement -timing_driven -density $place_density

write_db $build_dir/7_global_place.odb
