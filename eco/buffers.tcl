source flow/settings.tcl
source flow/clock_report.tcl
source eco/settings.tcl
source eco/procs.tcl
read_db $eco_dir/2_route.odb
source flow/load_corners.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
freeze_clock_tree $block

# each east port buffer goes beside its pin, which the pin stage moved south
set buffers {}
foreach port [get_ports $east_ports] {
  set bterm [$block findBTerm [get_full_name $port]]
  set iterms [[$bterm getNet] getITerms]
  set inst [[lindex $iterms 0] getInst]
  if {[llength $iterms] != 1 || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    error "buffers: [$bterm getName] has no port buffer of its own"
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [lindex [$inst getLocation] 0] [expr {[$pin yCenter] - $height / 2}]
  lappend buffers [list $inst $bterm]
}
legalize [lmap entry $buffers {lindex $entry 0}]
check_placement -verbose

set farthest 0
foreach entry $buffers {
  lassign $entry inst bterm
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set box [$inst getBBox]
  set gap [expr {abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])}]
  set farthest [expr {max($farthest, $gap)}]
}
puts [format "buffers: %d port buffers moved, at most %.2f um from their pins" [llength $buffers] [expr {double($farthest) / $dbu}]]

reroute [cell_nets [lmap entry $buffers {lindex $entry 0}]] $eco_dir/3_buffers

extract $eco_dir/3_buffers.spef
write_reports $eco_dir/3_buffers
write_clock_report $eco_dir/3_buffers_clock.rpt

write_db $eco_dir/3_buffers.odb
