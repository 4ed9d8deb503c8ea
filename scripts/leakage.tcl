# leakage of the standard cells by flavour, and of the macros, at one corner;
# fill and tap cells have no timing view and leak nothing in it
source flow/settings.tcl
read_db $::env(LEAKAGE_ODB)
set corner $::env(LEAKAGE_CORNER)
foreach vt $cell_vts {
  foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${stamp}
  }
}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

set leakage [dict create R 0.0 L 0.0 SL 0.0 macro 0.0]
set cells [dict create R 0 L 0 SL 0 macro 0]
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[regexp {^(FILLER|TAPCELL)} $master]} {
    continue
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    set kind $flavour
  } elseif {[lsearch $macro_masters $master] >= 0} {
    set kind macro
  } else {
    error "leakage: no class for $master"
  }
  set power [sta::instance_power $inst [sta::cmd_scene]]
  dict incr cells $kind
  dict set leakage $kind [expr {[dict get $leakage $kind] + [lindex $power 2]}]
}
set report [open $::env(LEAKAGE_OUT) w]
puts $report "corner $corner"
puts $report [format "%-6s %7s %12s" class cells leakage_uW]
foreach kind {R L SL macro} {
  puts $report [format "%-6s %7d %12.3f" $kind [dict get $cells $kind] [expr {[dict get $leakage $kind] * 1e6}]]
}
close $report
