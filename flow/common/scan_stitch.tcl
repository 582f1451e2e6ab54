# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]
set chain_spec $::env(SCAN_CHAINS)
set segment_reports [expr {[info exists ::env(SCAN_SEGMENTS)] ? $::env(SCAN_SEGMENTS) : ""}]
set report_file [expr {[info exists ::env(SCAN_CHAIN_REPORT)] ? $::env(SCAN_CHAIN_REPORT) : "$::env(REPORTS_DIR)/scan_chains.txt"}]
set check_only [expr {[info exists ::env(SCAN_CHECK_ONLY)] && $::env(SCAN_CHECK_ONLY)}]

# Follow a clock net back through buffers, inverters and clock gates to the
# input port that drives it
proc scan_clock_port {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_centre {box dbu} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc scan_plain {name} {
  return [string map {\\ {}} $name]
}

# Read the chains of the hardened blocks from their own reports
set segment_lengths {}
set segment_clocks {}
foreach file $segment_reports {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  if {![regexp {^Scan chains of (\S+)} [lindex $lines 0] -> master]} {
    error "Scan stitch: $file is not a chain report"
  }
  foreach line $lines {
    if {[regexp {^\s*(\d+)\s+(\S+)\s+(\d+)\s} $line -> chain clock length]} {
      dict set segment_lengths $master $chain $length
      dict set segment_clocks $master $chain $clock
    }
  }
  puts "Scan stitch: [dict size [dict get $segment_lengths $master]] chains of $master from $file"
}

# Collect the scan flops and the block segments, each with its clock port
set clock_of_net {}
set elements {}
set flop_count 0
# Leave the flops that SCAN_UNCHAINED names off the chains
set unchained [expr {[info exists ::env(SCAN_UNCHAINED)] ? $::env(SCAN_UNCHAINED) : ""}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && $unchained ne "" && [regexp $unchained [$inst getName]]} {
    continue
  } elseif {[string match SDFH* $master]} {
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $clock_of_net $net]} {
      dict set clock_of_net $net [scan_clock_port $net]
    }
    set clock [dict get $clock_of_net $net]
    if {$clock eq ""} {
      error "Scan stitch: no clock port found behind [$inst getName]"
    }
    lappend elements [list flop [$inst getName] {*}[scan_centre [$inst getBBox] $dbu] 1 \
                           [$inst findITerm SI] [$inst findITerm QN] $clock [$net getName]]
    incr flop_count
  } elseif {[$inst isBlock] && [dict exists $segment_lengths $master]} {
    dict for {chain length} [dict get $segment_lengths $master] {
      set input [$inst findITerm "scan_in\[$chain\]"]
      set output [$inst findITerm "scan_out\[$chain\]"]
      set clock_pin [$inst findITerm [dict get $segment_clocks $master $chain]]
      set clock [scan_clock_port [$clock_pin getNet]]
      if {$input eq "NULL" || $output eq "NULL" || $clock eq ""} {
        error "Scan stitch: chain $chain of [$inst getName] has no pins or no clock"
      }
      lassign [scan_centre [$input getBBox] $dbu] x1 y1
      lassign [scan_centre [$output getBBox] $dbu] x2 y2
      lappend elements [list segment "[$inst getName]/$chain" [expr {($x1 + $x2) / 2}] \
                             [expr {($y1 + $y2) / 2}] $length $input $output $clock]
    }
  }
}

# Parse the chain ranges of each clock, such as clk:0-14 pclk:15
set chains_of {}
set clock_of_chain {}
foreach entry $chain_spec {
  if {![regexp {^(\w+):(\d+)(?:-(\d+))?$} $entry -> clock first last]} {
    error "Scan stitch: SCAN_CHAINS entry $entry is not clock:first-last"
  }
  if {$last eq ""} {
    set last $first
  }
  for {set chain $first} {$chain <= $last} {incr chain} {
    dict lappend chains_of $clock $chain
    dict set clock_of_chain $chain $clock
  }
}

proc scan_port_point {block name dbu} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "Scan stitch: no port $name"
  }
  return [scan_centre [[lindex [$bterm getBPins] 0] getBBox] $dbu]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Order elements in bands across the die, alternating direction, with the
# band height that keeps the hops shortest for the elements' density
proc scan_serpentine {elements} {
  if {[llength $elements] < 2} {
    return $elements
  }
  set xs {}
  set ys {}
  foreach element $elements {
    lappend xs [lindex $element 2]
    lappend ys [lindex $element 3]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set width [expr {max([lindex $xs end] - [lindex $xs 0], 1.0)}]
  set height [expr {max([lindex $ys end] - [lindex $ys 0], 1.0)}]
  set band [expr {max(sqrt(3.0 * $width * $height / [llength $elements]), 0.27)}]
  set keyed {}
  foreach element $elements {
    set row [expr {int(([lindex $element 3] - [lindex $ys 0]) / $band)}]
    set x [lindex $element 2]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $element]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Order flops gate by gate: the groups that share a clock net in a
# serpentine of their centres, and the flops of each group in one of their
# own. A hop between two branches of the tree meets their skew as a hold
# miss, so the chains cross from one gated branch to another only between
# groups.
proc scan_by_gate {flops} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [lindex $flop 8] $flop
  }
  set centres {}
  dict for {net members} $groups {
    set x 0.0
    set y 0.0
    foreach flop $members {
      set x [expr {$x + [lindex $flop 2]}]
      set y [expr {$y + [lindex $flop 3]}]
    }
    set count [llength $members]
    lappend centres [list group $net [expr {$x / $count}] [expr {$y / $count}]]
  }
  set ordered {}
  foreach centre [scan_serpentine $centres] {
    lappend ordered {*}[scan_serpentine [dict get $groups [lindex $centre 1]]]
  }
  return $ordered
}

# Order elements from a start point, always taking the nearest one left
proc scan_nearest {elements start} {
  set ordered {}
  set here $start
  while {[llength $elements]} {
    set best 0
    set best_distance inf
    set position 0
    foreach element $elements {
      set distance [scan_distance $here [lrange $element 2 3]]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $position
      }
      incr position
    }
    set element [lindex $elements $best]
    lappend ordered $element
    set here [lrange $element 2 3]
    set elements [lreplace $elements $best $best]
  }
  return $ordered
}

# Deal block chains to chains within a length limit. Returns nothing when
# one of them finds no place.
proc scan_deal {keyed count limit} {
  set sums [lrepeat $count 0]
  set anchors [lrepeat $count {}]
  set groups [lrepeat $count {}]
  foreach item $keyed {
    set segment [lindex $item 2]
    set length [lindex $segment 4]
    set point [lrange $segment 2 3]
    set choice -1
    set nearest inf
    for {set c 0} {$c < $count} {incr c} {
      set sum [lindex $sums $c]
      if {$sum > 0 && $sum + $length <= $limit} {
        set distance [scan_distance $point [lindex $anchors $c]]
        if {$distance < $nearest} {
          set nearest $distance
          set choice $c
        }
      }
    }
    if {$choice < 0} {
      set choice [lsearch -exact $sums 0]
    }
    if {$choice < 0} {
      return {}
    }
    lset groups $choice [concat [lindex $groups $choice] [list $segment]]
    lset sums $choice [expr {[lindex $sums $choice] + $length}]
    set x 0.0
    set y 0.0
    foreach member [lindex $groups $choice] {
      set x [expr {$x + [lindex $member 2]}]
      set y [expr {$y + [lindex $member 3]}]
    }
    set members [llength [lindex $groups $choice]]
    lset anchors $choice [list [expr {$x / $members}] [expr {$y / $members}]]
  }
  return [list $groups $sums $anchors]
}

# Remove a net that lost its last load, with the tie cell or buffers that
# drove only it
proc scan_release {block net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads} {
      return
    }
    set next "NULL"
    if {$driver ne ""} {
      set master [[$driver getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        set next [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
      } elseif {[regexp {^TIE} $master]} {
        odb::dbInst_destroy $driver
      } else {
        return
      }
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Put a port buffer between a scan port and its chain, beside the port, as
# the placer's port buffering does for the other ports. It ran before the
# chains existed, when these ports were unconnected or tied.
proc scan_port_buffer {block bterm inside name} {
  set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
  set buffer [odb::dbInst_create $block $master $name]
  set outer [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inside
  } else {
    [$buffer findITerm A] connect $inside
    [$buffer findITerm Y] connect $outer
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# Join the elements of one chain from its scan_in port to its scan_out port
proc scan_connect {block chain elements} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  scan_port_buffer $block $port $net "scan_in_buffer_$chain"
  set step 0
  foreach element $elements {
    lassign $element kind name x y length input output
    set old [$input getNet]
    if {$old ne "NULL"} {
      $input disconnect
      scan_release $block $old
    }
    $input connect $net
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_$step"]
      $output connect $net
    }
    incr step
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  scan_release $block $old
  set outer [odb::dbNet_create $block "scan_out_port_$chain"]
  $port connect $outer
  scan_port_buffer $block $port $net "scan_out_buffer_$chain"
}

# Stitch each clock's chains
if {!$check_only} {
  dict for {clock chains} $chains_of {
    set flops {}
    set segments {}
    foreach element $elements {
      if {[lindex $element 7] eq $clock} {
        if {[lindex $element 0] eq "flop"} {
          lappend flops $element
        } else {
          lappend segments $element
        }
      }
    }
    set count [llength $chains]
    set groups {}
    if {[llength $segments] == 0} {
      # Cut the gate order into runs of equal length
      set ordered [scan_by_gate $flops]
      for {set c 0} {$c < $count} {incr c} {
        set low [expr {$c * [llength $ordered] / $count}]
        set high [expr {($c + 1) * [llength $ordered] / $count - 1}]
        lappend groups [lrange $ordered $low $high]
      }
    } else {
      # Deal the block chains out, longest first, each to the nearest chain
      # that stays within a length limit, or else to an empty chain. The
      # limit starts at the common length and grows until every block chain
      # has found a place. Then fill each chain with flops up to a common
      # length, nearest chain first.
      set total [llength $flops]
      set target $total
      foreach segment $segments {
        incr target [lindex $segment 4]
      }
      set target [expr {($target + $count - 1) / $count}]
      set keyed {}
      set position 0
      foreach segment [scan_serpentine $segments] {
        lappend keyed [list [lindex $segment 4] $position $segment]
        incr position
      }
      set keyed [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $keyed]]
      for {set limit $target} {1} {set limit [expr {$limit + max(1, $target / 100)}]} {
        lassign [scan_deal $keyed $count $limit] groups sums anchors
        if {[llength $groups]} {
          break
        }
      }
      puts "Scan stitch: block chains dealt with a limit of $limit flops a chain, against $target on average"
      for {set c 0} {$c < $count} {incr c} {
        if {[lindex $sums $c] == 0} {
          lset anchors $c [scan_port_point $block "scan_in\[[lindex $chains $c]\]" $dbu]
        }
      }
      set level [expr {int([tcl::mathfunc::max {*}$sums]) + $total}]
      set low [tcl::mathfunc::min {*}$sums]
      while {$low < $level} {
        set middle [expr {($low + $level) / 2}]
        set fill 0
        foreach sum $sums {
          incr fill [expr {max(0, $middle - $sum)}]
        }
        if {$fill >= $total} {
          set level $middle
        } else {
          set low [expr {$middle + 1}]
        }
      }
      set quotas {}
      set quota_total 0
      foreach sum $sums {
        lappend quotas [expr {max(0, $level - $sum)}]
        incr quota_total [expr {max(0, $level - $sum)}]
      }
      for {set c 0} {$quota_total > $total} {set c [expr {($c + 1) % $count}]} {
        if {[lindex $quotas $c] > 0 && [lindex $sums $c] + [lindex $quotas $c] == $level} {
          lset quotas $c [expr {[lindex $quotas $c] - 1}]
          incr quota_total -1
        }
      }
      set pairs {}
      for {set f 0} {$f < $total} {incr f} {
        set point [lrange [lindex $flops $f] 2 3]
        for {set c 0} {$c < $count} {incr c} {
          lappend pairs [list [scan_distance $point [lindex $anchors $c]] $f $c]
        }
      }
      set placed {}
      foreach pair [lsort -real -index 0 $pairs] {
        lassign $pair distance f c
        if {[dict exists $placed $f] || [lindex $quotas $c] == 0} {
          continue
        }
        dict set placed $f 1
        lset quotas $c [expr {[lindex $quotas $c] - 1}]
        lset groups $c [concat [lindex $groups $c] [list [lindex $flops $f]]]
      }
    }

    # Run each chain from the element nearest its scan_in port
    foreach chain $chains group $groups {
      set start [scan_port_point $block "scan_in\[$chain\]" $dbu]
      if {[llength $segments] == 0} {
        if {[scan_distance $start [lrange [lindex $group end] 2 3]] < [scan_distance $start [lrange [lindex $group 0] 2 3]]} {
          set group [lreverse $group]
        }
      } else {
        set group [scan_nearest $group $start]
      }
      scan_connect $block $chain $group
    }
    puts "Scan stitch: [llength $chains] chains of $clock over [llength $flops] flops and [llength $segments] block chains"
  }
}

# Find the scan elements that a net feeds, through buffers
proc scan_sinks {net} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
      lappend sinks [list port $chain $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend sinks [list flop [$inst getName] $inst]
    } elseif {[$inst isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
      lappend sinks [list segment $chain $inst]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend sinks {*}[scan_sinks [$output getNet]]
      }
    }
  }
  return $sinks
}

# Trace every chain from its port and count its flops
set failures 0
set visited {}
set rows {}
set segment_seen {}
foreach chain [lsort -integer [dict keys $clock_of_chain]] {
  set clock [dict get $clock_of_chain $chain]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set first ""
  set last ""
  set blocks {}
  set ended 0
  while {$net ne "NULL"} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      puts "Scan check: chain $chain forks or breaks after [expr {$last eq {} ? "scan_in\[$chain\]" : $last}] ([llength $sinks] scan loads)"
      incr failures
      break
    }
    lassign [lindex $sinks 0] kind name object
    if {$kind eq "port"} {
      if {$name != $chain} {
        puts "Scan check: chain $chain ends on scan_out\[$name\]"
        incr failures
      }
      set ended 1
      break
    }
    if {$kind eq "flop"} {
      if {[dict exists $visited $name]} {
        puts "Scan check: chain $chain meets [scan_plain $name] twice"
        incr failures
        break
      }
      dict set visited $name $chain
      set here [scan_clock_port [[$object findITerm CLK] getNet]]
      set label [scan_plain $name]
      incr length
      set net [[$object findITerm QN] getNet]
    } else {
      set master [[$object getMaster] getName]
      set key "[$object getName]/$name"
      if {[dict exists $segment_seen $key] || ![dict exists $segment_lengths $master $name]} {
        puts "Scan check: chain $chain meets block chain $key twice or without a report"
        incr failures
        break
      }
      dict set segment_seen $key $chain
      set here [scan_clock_port [[$object findITerm [dict get $segment_clocks $master $name]] getNet]]
      set label "[$object getName]/scan_in\[$name\]"
      lappend blocks "[$object getName]/$name"
      incr length [dict get $segment_lengths $master $name]
      set net [[$object findITerm "scan_out\[$name\]"] getNet]
    }
    if {$here ne $clock} {
      puts "Scan check: chain $chain of $clock passes $label on $here"
      incr failures
    }
    if {$first eq ""} {
      set first $label
    }
    set last [expr {$kind eq "flop" ? $label : "[$object getName]/scan_out\[$name\]"}]
  }
  if {!$ended && $net eq "NULL"} {
    puts "Scan check: chain $chain stops at an open net after $last"
    incr failures
  }
  if {$ended && $length == 0} {
    puts "Scan check: chain $chain holds no flop"
    incr failures
  }
  lappend rows [list $chain $clock $length $first $last [join $blocks ,]]
}

# Every scan flop and block chain lies on exactly one chain
foreach element $elements {
  lassign $element kind name
  if {$kind eq "flop" && ![dict exists $visited $name]} {
    puts "Scan check: [scan_plain $name] lies on no chain"
    incr failures
  } elseif {$kind eq "segment" && ![dict exists $segment_seen $name]} {
    puts "Scan check: block chain $name lies on no chain"
    incr failures
  }
}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  dict for {name chain} $visited {
    if {[regexp $::env(SCAN_EXCLUDE) $name]} {
      puts "Scan check: synchronizer flop [scan_plain $name] lies on chain $chain"
      incr failures
    }
  }
}

# Write the chain report
set channel [open $report_file w]
puts $channel "Scan chains of $design"
puts $channel [format "%-5s %-5s %-6s %-50s %-50s %s" chain clock length first last blocks]
foreach row $rows {
  puts $channel [format "%-5s %-5s %-6s %-50s %-50s %s" {*}$row]
}
close $channel
puts "Scan check: [dict size $visited] of $flop_count scan flops and [dict size $segment_seen] block chains on [llength $rows] chains, report in $report_file"
foreach row $rows {
  puts [format "  chain %2d  %-4s  %5d  %s -> %s" {*}[lrange $row 0 4]]
}
if {$failures} {
  error "Scan check of $design: $failures faults"
}
puts "Scan check of $design: every chain runs from scan_in to scan_out, every scan flop on exactly one"
