source flow/settings.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
source flow/libraries.tcl

read_verilog $::env(RDE_NETLIST)
link_design $design_top
read_sdc $::env(RDE_SDC)

# every endpoint timed and every register clocked before any layout work
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
  error "setup: the constraints leave gaps"
}

write_db $build_dir/1_setup.odb
