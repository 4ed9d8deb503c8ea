proc read_view_lefs {} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $::cell_vts {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::macro_masters {
    read_lef $::platform_dir/lef/$macro.lef
  }
}

# The clock gates' sequential library comes from the copy beside the views, whose
# gated-clock arcs have no when condition. With scan_en held high in shift, the
# kit's condition leaves every gated register without a clock edge.
proc read_view_liberty {corner args} {
  foreach vt $::cell_vts {
    foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz} {
      read_liberty {*}$args $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${stamp}
    }
    read_liberty {*}$args $::env(VIEWS_LIBERTY)/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  # the macros have a typical view only, derated by the SDC at every corner
  foreach macro $::macro_masters {
    read_liberty {*}$args $::platform_dir/lib/NLDM/$macro.lib
  }
}
