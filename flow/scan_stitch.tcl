source flow/settings.tcl
read_db $build_dir/7_global_place.odb

set block [ord::get_db_block]

# clock domain of a flop: follow its clock pin back through clock gates to a port
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  error "scan: no clock port behind [$inst getName]"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set core_flops {}
set cfg_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [centre $inst] x y
    set entry [list $inst $x $y]
    switch [clock_port $inst] {
      clk {lappend core_flops $entry}
      cfg_clk {lappend cfg_flops $entry}
      default {error "scan: [$inst getName] is on clock [clock_port $inst]"}
    }
  }
}

# a column of flops runs north on its west half and back south on its east half,
# so that both ends of the chain lie near the scan pins on the south edge
proc order_column {entries} {
  set entries [lsort -integer -index 1 $entries]
  set half [expr {[llength $entries] / 2}]
  set north [lsort -integer -index 2 [lrange $entries 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $entries $half end]]
  set chain {}
  foreach entry [concat $north $south] {
    lappend chain [lindex $entry 0]
  }
  return $chain
}

# a chain never ends on the first stage of a synchronizer, which would put a
# metastable node on a scan output: the nearest other flop takes the end
proc fix_chain_end {chain} {
  for {set position [expr {[llength $chain] - 1}]} {$position >= 0} {incr position -1} {
    if {![regexp {first_stage} [[lindex $chain $position] getName]]} {
      set flop [lindex $chain $position]
      return [concat [lreplace $chain $position $position] [list $flop]]
    }
  }
  error "scan: a chain holds only synchronizer first stages"
}

proc stitch {index chain} {
  set block $::block
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${index}_[$flop getId]"]
      [$flop findITerm QN] connect $previous
    }
  }

  # the synthesized netlist drives each scan output with a tie cell
  set port [$block findBTerm "scan_out\[$index\]"]
  set old_net [$port getNet]
  foreach iterm [$old_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[regexp {^TIE} [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  $port connect $previous
  if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
}

# core chains: columns of equal count, west to east, within one flop of each other
set core_chains [expr {$scan_chains - 1}]
set core_flops [lsort -integer -index 1 $core_flops]
set total [llength $core_flops]
set start 0
for {set index 0} {$index < $core_chains} {incr index} {
  set length [expr {$total / $core_chains + ($index < $total % $core_chains ? 1 : 0)}]
  set chain [fix_chain_end [order_column [lrange $core_flops $start [expr {$start + $length - 1}]]]]
  stitch $index $chain
  lappend lengths $length
  incr start $length
}

# register port domain: the last chain
set chain [fix_chain_end [order_column $cfg_flops]]
stitch $core_chains $chain
lappend lengths [llength $chain]
puts "scan: $scan_chains chains, lengths [join $lengths { }]"

write_db $build_dir/8_scan_stitch.odb
