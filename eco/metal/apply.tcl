source flow/settings.tcl
set metal_dir $::env(METAL_DIR)
set start_dir $::env(METAL_START_DIR)
set patch_file $::env(METAL_PATCH)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $start_dir/final.def
set block [ord::get_db_block]

proc spare_cell {name} {
  regexp {^spare_\d+_(\d+|tie\d+)$} $name
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    lappend states [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

set cells_before [cell_states $block]

# read the patch
set handle [open $patch_file]
set lines [split [read $handle] \n]
close $handle

set faults {}
set new_nets [dict create]
set moved_pins [dict create]
set touched [dict create]
set pins_before [dict create]
set applied {}
set number 0
foreach line $lines {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
  if {![llength $words]} {
    continue
  }
  set where "$patch_file:$number"
  switch -- [lindex $words 0] {
    net {
      if {[llength $words] != 2} {
        lappend faults "$where: 'net' takes one name"
        continue
      }
      set name [lindex $words 1]
      if {[$block findNet $name] ne "NULL"} {
        lappend faults "$where: net $name exists already"
        continue
      }
      set net [odb::dbNet_create $block $name]
      $net setSigType SIGNAL
      dict set new_nets $name $number
      dict set touched $name 1
      dict set pins_before $name {}
      lappend applied "net $name"
    }
    connect {
      if {[llength $words] != 4} {
        lappend faults "$where: 'connect' takes an instance, a pin and a net"
        continue
      }
      lassign [lrange $words 1 end] inst_name pin net_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        lappend faults "$where: no instance $inst_name"
        continue
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        lappend faults "$where: $inst_name ([[$inst getMaster] getName]) has no pin $pin"
        continue
      }
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend faults "$where: $inst_name/$pin is a supply pin"
        continue
      }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        lappend faults "$where: no net $net_name, and no earlier 'net' line makes it"
        continue
      }
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        lappend faults "$where: $net_name is a supply net"
        continue
      }
      if {[dict exists $moved_pins [list $inst_name $pin]]} {
        lappend faults "$where: $inst_name/$pin is connected already on line [dict get $moved_pins [list $inst_name $pin]]"
        continue
      }
      set old [$iterm getNet]
      if {$old ne "NULL" && [$old getName] eq $net_name} {
        lappend faults "$where: $inst_name/$pin is on $net_name already"
        continue
      }
      # a functional cell may only have an input moved from one net to another
      if {![spare_cell $inst_name]} {
        if {[$mterm getIoType] ne "INPUT"} {
          lappend faults "$where: $inst_name is not a spare, and $pin is not an input"
          continue
        }
        if {$old eq "NULL"} {
          lappend faults "$where: $inst_name is not a spare, and $pin is on no net"
          continue
        }
      }

      foreach touched_net [list $old $net] {
        if {$touched_net ne "NULL" && ![dict exists $touched [$touched_net getName]]} {
          dict set touched [$touched_net getName] 1
          dict set pins_before [$touched_net getName] [net_pins $touched_net]
        }
      }
      if {$old ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
      dict set moved_pins [list $inst_name $pin] $number
      lappend applied "connect $inst_name/$pin [expr {$old eq "NULL" ? "(no net)" : [$old getName]}] -> $net_name"
    }
    default {
      lappend faults "$where: unknown command '[lindex $words 0]'; a patch has only 'net' and 'connect'"
    }
  }
}

# every net that the patch touched keeps one driver for its loads
set changed {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set pins [net_pins $net]
  if {$pins eq [dict get $pins_before $name]} {
    continue
  }
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers + $loads == 0} {
    lappend faults "net $name is left with no pin"
  } elseif {$drivers == 0} {
    lappend faults "net $name has no driver for its $loads loads"
  } elseif {$drivers > 1} {
    lappend faults "net $name has $drivers drivers"
  }
  lappend changed [list $name [dict get $pins_before $name] $pins $loads]
}
foreach name [dict keys $new_nets] {
  if {![llength [net_pins [$block findNet $name]]]} {
    lappend faults "net $name (line [dict get $new_nets $name]) is made and never connected"
  }
}

if {[cell_states $block] ne $cells_before} {
  lappend faults "the patch changed a cell's master, place or orientation"
}
if {![llength $applied]} {
  lappend faults "$patch_file holds no change"
}
if {[llength $faults]} {
  foreach fault $faults {
    puts "apply: $fault"
  }
  error "apply: [llength $faults] faults in $patch_file, nothing written"
}

# report and changed nets
set report [open $metal_dir/1_patch.rpt w]
puts $report "patch $patch_file on $start_dir/final.def"
puts $report "\n[llength $applied] changes"
foreach change $applied {
  puts $report "  $change"
}
set spares [dict create]
foreach inst_name [lsort -unique [lmap pin [dict keys $moved_pins] {lindex $pin 0}]] {
  if {[spare_cell $inst_name]} {
    dict set spares $inst_name [[[$block findInst $inst_name] getMaster] getName]
  }
}
puts $report "\n[dict size $spares] spare cells used"
foreach inst_name [lsort [dict keys $spares]] {
  puts $report "  $inst_name [dict get $spares $inst_name]"
}
puts $report "\n[llength $changed] changed nets (pins before -> after)"
set names [open $metal_dir/1_patch.nets w]
foreach item [lsort -index 0 $changed] {
  lassign $item name before after loads
  set kind [[$block findNet $name] getSigType]
  puts $report "  $name $kind [llength $before] -> [llength $after][expr {$loads ? "" : ", drives nothing"}]"
  puts $names $name
}
close $names
close $report
puts "apply: [llength $applied] changes, [llength $changed] changed nets, [dict size $spares] spare cells"

write_def $metal_dir/1_patch.def
