# Small gated clock trees
#
# The tree builder gives every gated clock net an H-tree of its own, three
# BUFx12 for the nine flops behind each of the completion table's 512
# per-flow gates. That doubled the cell density around the tables after the
# tree (up to 98% in 7.5 x 10 um bins, against 74% placed) and the detailed
# router could not clear them. Each gated tree with no more sinks than
# CLOCK_COLLAPSE_SINKS is rebuilt as one buffer of CLOCK_COLLAPSE_BUFFER at
# the centre of its sinks, whose slower stage stands in for the two levels
# taken out. The kept net loses the root's non-default rule: left on, its
# wide wires reached 4,608 flop pins and doubled the router's violations.

proc collapse_tree {net} {
  set buffers {}
  set loads {}
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[string match clkload* $name]} {
        lappend loads $inst
      } elseif {[string match clkbuf* $name] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $buffers $loads $sinks]
}

set block [ord::get_db_block]
set collapse_limit $::env(CLOCK_COLLAPSE_SINKS)
set collapse_small [[ord::get_db] findMaster $::env(CLOCK_COLLAPSE_BUFFER)]
set collapse_large [[ord::get_db] findMaster $::env(CLOCK_COLLAPSE_LARGE)]
set collapse_split $::env(CLOCK_COLLAPSE_SPLIT)
set enlarged 0
set collapsed 0
set removed 0
set emptied {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  lassign [collapse_tree $gated] buffers loads sinks
  if {[llength $sinks] > $collapse_limit || [llength $buffers] < 2} {
    continue
  }

  # Keep the buffer on the gate's output and hang every sink on it
  set keep ""
  foreach buffer $buffers {
    if {[[$buffer findITerm A] getNet] eq $gated} {
      set keep $buffer
      break
    }
  }
  if {$keep eq ""} {
    continue
  }
  set output [[$keep findITerm Y] getNet]

  # Take the root's wide rule off, since the net now reaches the flops' pins
  $output setNonDefaultRule NULL
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [$sink getAvgXY] found sink_x sink_y
    incr x $sink_x
    incr y $sink_y
    $sink disconnect
    $sink connect $output
  }

  # Remove the other buffers and the dummy loads
  foreach load $loads {
    odb::dbInst_destroy $load
  }
  foreach buffer $buffers {
    if {$buffer eq $keep} {
      continue
    }
    lappend emptied [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    incr removed
  }
  if {[llength $sinks] > $collapse_split} {
    $keep swapMaster $collapse_large
    incr enlarged
  } else {
    $keep swapMaster $collapse_small
  }
  $keep setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
  $keep setPlacementStatus PLACED
  incr collapsed
}
puts "Collapsed $collapsed gated clock trees of at most $collapse_limit sinks into one buffer each ($enlarged of them $::env(CLOCK_COLLAPSE_LARGE) for more than $collapse_split sinks), removing $removed buffers"
foreach net $emptied {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
