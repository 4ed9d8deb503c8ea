source flow/settings.tcl
source flow/views_libraries.tcl

# Port timing of one corner, from the flat block or from its Liberty view. Every
# port delay is 0 and no clock has uncertainty, so that each port's slack gives
# the arc that the view stands for.
set views_dir $::env(VIEWS_DIR)
set side $::env(VIEW_SIDE)
set corner $::env(VIEW_CORNER)
set handle [open $::env(VIEW_MODEL_SDC)]
set constraints [split [read $handle] \n]
close $handle

if {$side eq "flat"} {
  read_view_lefs
  read_view_liberty $corner
  read_verilog $views_dir/$design_top.v
  link_design $design_top
  set kept [lsearch -all -inline -regexp -not $constraints {^set_(input_delay|output_delay|clock_uncertainty)\M}]
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $views_dir/$design_top.lef
  read_liberty $views_dir/${design_top}_$corner.lib

  # a top with the view as its only instance, ports from the netlist
  set handle [open $views_dir/$design_top.v]
  set text [read $handle]
  close $handle
  if {![regexp "module $design_top \\((\[^)\]*)\\);" $text -> ports]} {
    error "views_ports: no module $design_top in $views_dir/$design_top.v"
  }
  set ports [string map {, { }} $ports]
  set declarations [regexp -all -inline -line {^\s*(?:input|output)\s[^;]*;} $text]
  set handle [open $views_dir/ports_model_top.v w]
  puts $handle "module ${design_top}_top ([join $ports {, }]);"
  puts $handle [join $declarations \n]
  puts $handle "  $design_top u_block ([join [lmap port $ports {format .%s(%s) $port $port}] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $views_dir/ports_model_top.v
  link_design ${design_top}_top
  # The view's clock-to-output arcs are nominal and take the derate of the
  # top like any cell, while its setup and hold arcs hold the block's derates.
  set kept [lsearch -all -inline -regexp $constraints {^(create_clock|set_propagated_clock|set_load|set_case_analysis)\M}]
  lappend kept {*}[lsearch -all -inline -regexp $constraints {^set_timing_derate (-early|-late) [0-9.]+$}]
}

set handle [open $views_dir/ports_${side}_$corner.sdc w]
puts $handle [join $kept \n]
close $handle
read_sdc $views_dir/ports_${side}_$corner.sdc
if {$side eq "flat"} {
  read_spef $views_dir/$design_top.spef
}

# port groups and their clocks
set groups {
  west_input clk {in_valid in_header[*] in_meta[*]}
  east_output clk {out_valid out_header[*] out_meta[*]}
  register_input cfg_clk {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}
  register_output cfg_clk {cfg_ack cfg_rdata[*]}
}
foreach {group clock pattern} $groups {
  set selected [get_ports $pattern]
  if {[string match *input $group]} {
    set_input_delay 0 -clock $clock $selected
  } else {
    set_output_delay 0 -clock $clock $selected
  }
}

set handle [open $views_dir/ports_${side}_$corner.txt w]
foreach {group clock pattern} $groups {
  set period [get_property [get_clocks $clock] period]
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    set late [get_property $port slack_max]
    set early [get_property $port slack_min]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e29 || abs($early) > 1e29} {
      error "views_ports: $name is not timed on the $side side at $corner"
    }
    if {[string match *input $group]} {
      puts $handle [format "%s %s setup %.2f" $group $name [expr {$period - $late}]]
      puts $handle [format "%s %s hold %.2f" $group $name [expr {-$early}]]
    } else {
      puts $handle [format "%s %s clock_to_output_max %.2f" $group $name [expr {$period - $late}]]
      puts $handle [format "%s %s clock_to_output_min %.2f" $group $name $early]
    }
  }
}
close $handle
puts "views_ports: $side $corner written"
