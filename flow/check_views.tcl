set platform_dir $::env(FLOW_HOME)/platforms/asap7
set views_dir $::env(VIEWS_DIR)
set design_top rde
set failures {}

# pin order
set pins {}
set handle [open $views_dir/${design_top}_pins.txt]
foreach line [split [read $handle] \n] {
  if {$line ne "" && ![string match #* $line]} {
    lappend pins [lindex $line 2]
  }
}
close $handle
puts "views: [llength $pins] pins in the pin order"

# abstract
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $views_dir/$design_top.lef
set master [[ord::get_db] findMaster $design_top]
if {$master eq "NULL"} {
  error "views: $design_top.lef holds no macro $design_top"
}
set signals {}
foreach mterm [$master getMTerms] {
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if {[$mterm getSigType] in {POWER GROUND}} {
    puts "views: supply pin [$mterm getName] on $layers"
    if {$layers ne {M8 M9}} {
      lappend failures "supply pin [$mterm getName] on $layers, not M8 and M9"
    }
  } else {
    lappend signals [$mterm getName]
    set direction([$mterm getName]) [$mterm getIoType]
  }
}
set obstructed {}
foreach box [$master getObstructions] {
  lappend obstructed [[$box getTechLayer] getName]
}
puts "views: obstructions on [lsort -unique $obstructed]"
if {[lsearch -regexp $obstructed {^M[89]$}] >= 0} {
  lappend failures "obstructions above M7"
}
if {[lsort $signals] ne [lsort $pins]} {
  lappend failures "the abstract has [llength $signals] signal pins, the pin order [llength $pins]"
}

# timing views: every output has a clock-to-output arc, every input but a
# clock a setup check, and every input but a clock or reset a hold check
proc arc_roles {cell} {
  set roles {}
  foreach set [$cell timing_arc_sets] {
    set role [$set role]
    if {$role eq "Reg Clk to Q"} {
      dict lappend roles [[$set to] name] output
    } elseif {$role in {setup hold}} {
      dict lappend roles [[$set to] name] $role
    }
  }
  return $roles
}

proc first_value {file pin} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$pin\")" $text]
  set text [string range $text $start end]
  set start [string first "timing_type : rising_edge" $text]
  if {$start < 0 || ![regexp {cell_rise\([^)]*\) \{\s*values\("([0-9.]+)} [string range $text $start end] -> value]} {
    error "views: no clock-to-output arc at $pin in $file"
  }
  return $value
}

# inputs held by case analysis in the views' constraints get no arcs
set clocks {clk cfg_clk}
set resets {rst_n cfg_rst_n}
set handle [open $views_dir/model_func_[lindex $::env(VIEW_CORNERS) 0].sdc]
set held [regexp -all -inline -line {^set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]} [read $handle]]
close $handle
set held [lmap {line port} $held {set port}]
puts "views: held by case analysis: $held"
foreach corner $::env(VIEW_CORNERS) {
  set file $views_dir/${design_top}_$corner.lib
  read_liberty $file
  set cell [lindex [get_lib_cells ${design_top}_$corner/$design_top] 0]
  if {$cell eq ""} {
    error "views: $file holds no cell $design_top"
  }
  set roles [arc_roles $cell]
  set missing 0
  foreach pin $pins {
    set port [$cell find_liberty_port $pin]
    if {$port eq "NULL"} {
      lappend failures "$corner: no pin $pin"
      continue
    }
    set kinds [expr {[dict exists $roles $pin] ? [dict get $roles $pin] : {}}]
    if {$direction($pin) eq "OUTPUT"} {
      set expected output
    } elseif {$pin in $clocks || $pin in $held} {
      set expected {}
    } elseif {$pin in $resets} {
      set expected setup
    } else {
      set expected {setup hold}
    }
    foreach kind $expected {
      if {$kind ni $kinds} {
        incr missing
        if {$missing <= 5} {
          lappend failures "$corner: $pin has no $kind arc"
        }
      }
    }
  }
  set clock_to_output($corner) [first_value $file out_valid]
  puts "views: $corner has [llength [$cell timing_arc_sets]] arc sets, out_valid clock-to-output $clock_to_output($corner) ps"
  if {$missing} {
    lappend failures "$corner: $missing arcs missing"
  }
}

# a view written with several corners loaded takes the slow clock-to-output
set previous ""
foreach corner $::env(VIEW_CORNERS) {
  if {$previous ne "" && $clock_to_output($corner) >= $clock_to_output($previous)} {
    lappend failures "clock-to-output at $corner ($clock_to_output($corner) ps) is not below $previous ($clock_to_output($previous) ps)"
  }
  set previous $corner
}

# standalone constraints
foreach view [concat {*}[lmap mode $::env(VIEW_MODES) {lmap corner $::env(VIEW_CORNERS) {list $mode $corner}}]] {
  lassign $view mode corner
  set handle [open $views_dir/${design_top}_${mode}_$corner.sdc]
  set text [read $handle]
  close $handle
  if {[regexp {\msource\M|at_mean_arrival|::env} $text]} {
    lappend failures "$mode $corner: the SDC still calls the project's Tcl"
  }
  set delays [regexp -all -inline -line {^set_(?:input|output)_delay .*$} $text]
  set referenced [lsearch -all -regexp $delays {-reference_pin \[get_pins }]
  puts "views: $mode $corner SDC has [llength $delays] port delays, [llength $referenced] with a reference pin"
  if {![llength $delays] || [llength $referenced] != [llength $delays]} {
    lappend failures "$mode $corner: [expr {[llength $delays] - [llength $referenced]}] of [llength $delays] port delays have no reference pin"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "views: $failure"
  }
  error "views: [llength $failures] faults in $views_dir"
}
puts "views: every view checked"
