source flow/settings.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $build_dir/final.def

# cell density under the clock tree wires: every signal wire at once would
# only cover the die in one colour at this scale
gui::set_heatmap Placement GridX 4
gui::set_heatmap Placement GridY 4
gui::set_heatmap Placement rebuild
save_image -resolution 0.4 \
  -display_option {{Heat Maps/Placement Density} true} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/StdCells/Combinational false} \
  -display_option {Instances/StdCells/Sequential false} \
  -display_option {{Instances/StdCells/Buffers/Inverters/Timing opt.} false} \
  -display_option {Instances/StdCells/Buffers/Inverters/Netlist false} \
  -display_option {{Instances/StdCells/Clock tree/Buffer/Inverter} false} \
  -display_option {{Instances/StdCells/Clock tree/Clock gate} false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Instances/Physical/Welltap false} \
  -display_option {Instances/Physical/Endcap false} \
  -display_option {{Instances/Physical/Tie high/low} false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE)
