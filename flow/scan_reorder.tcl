# Each chain is stitched again with the flops of one leaf net next to each
# other, in the order in which the chain first reached that net. Between
# leaves of the tree the shift path has no common clock to credit, and such
# hops would otherwise need most of the hold buffers.
proc next_flop {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [$iterm getInst]
      }
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return ""
}

proc chain_flops {index} {
  set flops {}
  set flop [next_flop [[$::block findBTerm "scan_in\[$index\]"] getNet]]
  while {$flop ne ""} {
    lappend flops $flop
    set flop [next_flop [[$flop findITerm QN] getNet]]
  }
  return $flops
}

# buffers left driving nothing once the chain goes round them
proc remove_idle_buffers {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$::block getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        incr removed
        set found 1
      }
    }
  }
  return $removed
}

# the port that a net reaches through buffers
proc reaches_port {net name} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $name} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return 0
}

set hops_before 0
set hops_after 0
for {set index 0} {$index < $scan_chains} {incr index} {
  set flops [chain_flops $index]
  set lengths($index) [llength $flops]
  set leaf_order {}
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {![dict exists $leaf_order $leaf]} {
      dict set leaf_order $leaf {}
    }
    dict lappend leaf_order $leaf $flop
  }
  set order [concat {*}[dict values $leaf_order]]

  # a chain never ends on the first stage of a synchronizer
  for {set position [expr {[llength $order] - 1}]} {[regexp {first_stage} [[lindex $order $position] getName]]} {incr position -1} {}
  set order [concat [lreplace $order $position $position] [list [lindex $order $position]]]

  # the chain starts from the net of its old first flop, behind the port buffer
  set previous [[[lindex $flops 0] findITerm SI] getNet]
  set last_clock ""
  foreach flop $flops {
    set clock [[$flop findITerm CLK] getNet]
    if {$last_clock ne "" && $clock ne $last_clock} {
      incr hops_before
    }
    set last_clock $clock
  }
  set last_clock ""
  foreach flop $order {
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    set clock [[$flop findITerm CLK] getNet]
    if {$last_clock ne "" && $clock ne $last_clock} {
      incr hops_after
    }
    set last_clock $clock
  }
  # the port buffer, or the port itself, moves over to the new last flop
  set port [$block findBTerm "scan_out\[$index\]"]
  set net [$port getNet]
  set moved 0
  while {!$moved} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set driver [[$iterm getInst] findITerm A]
      }
    }
    if {$driver eq ""} {
      break
    }
    set net [$driver getNet]
    if {$net eq [[[lindex $flops end] findITerm QN] getNet]} {
      $driver disconnect
      $driver connect $previous
      set moved 1
    }
  }
  if {!$moved} {
    $port disconnect
    $port connect $previous
  }
}
puts "scan: shift hops between leaf nets, $hops_before before and $hops_after after, [remove_idle_buffers] idle buffers removed"

# every chain keeps its flops and still runs from its scan_in to its scan_out
for {set index 0} {$index < $scan_chains} {incr index} {
  set flops [chain_flops $index]
  if {[llength $flops] != $lengths($index) || [regexp {first_stage} [[lindex $flops end] getName]] \
      || ![reaches_port [[[lindex $flops end] findITerm QN] getNet] "scan_out\[$index\]"]} {
    error "scan: chain $index is broken after stitching again"
  }
}
