source flow/settings.tcl
read_db $build_dir/5_power.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
array set twin $scan_flop_map

# the scan twin has two more pins, so each flop is rebuilt under its own name
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> kind library]} {
    continue
  }
  if {![info exists twin($kind)]} {
    error "scan: no scan twin for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin($kind)_$library] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
    lappend kept [$inst getName]
  }
}
puts "scan: $swapped flops swapped, [llength $kept] kept: [join $kept {, }]"

write_db $build_dir/6_scan_swap.odb
