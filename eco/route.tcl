source flow/settings.tcl
source flow/clock_report.tcl
source eco/settings.tcl
source eco/procs.tcl
read_db $eco_dir/1_pins.odb
source flow/load_corners.tcl

# the nets of the moved pins, routed again with their port buffers where they stand
set block [ord::get_db_block]
set nets {}
foreach port [get_ports $east_ports] {
  lappend nets [[$block findBTerm [get_full_name $port]] getNet]
}
reroute $nets $eco_dir/2_route

extract $eco_dir/2_route.spef
write_reports $eco_dir/2_route
write_clock_report $eco_dir/2_route_clock.rpt

write_db $eco_dir/2_route.odb
