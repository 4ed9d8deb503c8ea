source flow/settings.tcl

set congestion_odb $build_dir/10_cts.odb
if {[info exists ::env(CONGESTION_ODB)] && $::env(CONGESTION_ODB) ne ""} {
  set congestion_odb $::env(CONGESTION_ODB)
}
if {![info exists ::env(CONGESTION_OUT)] || $::env(CONGESTION_OUT) eq ""} {
  error "congestion_map: CONGESTION_OUT names no output folder"
}
set congestion_out $::env(CONGESTION_OUT)
if {![file readable $congestion_odb]} {
  error "congestion_map: cannot read $congestion_odb"
}
file mkdir $congestion_out

# The constraints time scan_en as an input only under RDE_SCAN_EN=free, which
# the layout's make file exports. Without it the net order, and so the route,
# differs from the flow's own.
if {![info exists ::env(RDE_SDC)]} {
  set ::env(RDE_SDC) sdc/rde_func.sdc
}
set ::env(RDE_SCAN_EN) free

set_thread_count 4
read_db $congestion_odb

# The first route of the flow orders its nets by slack, so the corners, the
# constraints and the routing layers are loaded as for that route.
source flow/load_corners.tcl

global_route -verbose -guide_file $congestion_out/route.guide
report_wire_length -summary -global_route

write_def $congestion_out/congestion.def
