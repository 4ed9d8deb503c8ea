# the macros have a typical view only, which serves both corners under the derates of the SDC
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt $cell_vts {
    foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${stamp}
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
  }
}
