# Registers fixed for global placement

set block [ord::get_db_block]
set die [$block getDieArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Clocks, resets and test controls reach whole domains and are left out.
# The APB ports have 5.5 ns of their 10 ns period, so their registers go
# with the register file instead (below).
set skipped {clk pclk rst_n presetn scan_en test_mode}

proc is_register {cell} {
  return [regexp {^(DFF|SDF|ICG)} [get_property $cell ref_name]]
}

# Collect the registers that take each input or drive each output
set pins_of [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $skipped || [string match apb_* $name] || [[$block findBTerm $name] getSigType] ne "SIGNAL"} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set cells [get_fanout -from $port -flat -endpoints_only -only_cells]
  } else {
    set cells [get_fanin -to $port -flat -startpoints_only -only_cells]
  }
  foreach cell $cells {
    if {[is_register $cell]} {
      dict lappend pins_of [sta::sta_to_db_inst $cell] $name
    }
  }
}

# Stand each register just inside the outline at its pins, the registers of
# one pin one behind the other. They stay fixed through global placement, so
# that the rest of the logic is placed around them, and are legalized later.
# On the north and south edges the registers of a pin stand two rows apart.
# Each west descriptor pin feeds nine registers (the overflow register and
# the two holding registers of each slice), 1,554 registers beside 42 um of
# edge: two rows apart they filled the 20 um beside the pins to 60 to 81%
# with their muxes and hold buffers, and run 18's detailed route did not
# converge there (flow/ddp_top/tile_density.tcl). So the registers of a west
# pin spread east over a band of west_band um, the overflow register at the
# pin, then the second and the head registers, which feed the arbiters
# inside the hub region, and pins that share a row stand half a step apart.
# The head registers of the far slices, last in each row, move to their
# transport stage below, so seven of the nine stay within 46 um of the edge.
# Each port's registers also stretch north to south over the span of all
# its pins, the unused descriptor bits' pins included.
set west_band [ord::microns_to_dbu 60.0]
set pin_step [ord::microns_to_dbu 0.24]
proc register_rank {inst} {
  set name [$inst getName]
  if {[string match *u_overflow* $name]} {
    return 0
  } elseif {[string match *u_second* $name]} {
    return 1
  } elseif {[string match *u_hold* $name]} {
    return 2
  }
  return 3
}
set groups [dict create]
dict for {inst ports} $pins_of {
  dict lappend groups [lindex $ports 0] [list [register_rank $inst] [$inst getName] $inst]
}
proc pin_y {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc port_prefix {name} {
  regexp {^([a-z]+[0-9]*)_} $name - prefix
  return $prefix
}
set west_edge [expr {[$die xMin] + [ord::microns_to_dbu 1.0]}]
set all_y [dict create]
set used_y [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] > $west_edge || ![regexp {^[a-z]+[0-9]*_} $name]} {
    continue
  }
  set y [pin_y $name]
  set prefix [port_prefix $name]
  dict lappend all_y $prefix $y
  if {[dict exists $groups $name]} {
    dict lappend used_y $prefix $y
  }
}
set stretch [dict create]
dict for {prefix used} $used_y {
  set all [lsort -real [dict get $all_y $prefix]]
  set used [lsort -real $used]
  set low [lindex $used 0]
  set high [lindex $used end]
  set scale [expr {$high > $low ? ([lindex $all end] - [lindex $all 0]) / ($high - $low) : 1.0}]
  set base [expr {$high > $low ? [lindex $all 0] : $low}]
  dict set stretch $prefix [list $low $base $scale]
  puts [format "West port %s: registers of pins at y %.1f to %.1f stretched over %.1f to %.1f" $prefix \
    [ord::dbu_to_microns [expr {int($low)}]] [ord::dbu_to_microns [expr {int($high)}]] \
    [ord::dbu_to_microns [expr {int([lindex $all 0])}]] [ord::dbu_to_microns [expr {int([lindex $all end])}]]]
}
set moved 0
set west 0
dict for {key members} $groups {
  set members [lsort -index 1 $members]
  set members [lsort -integer -index 0 $members]
  set count [llength $members]
  set index 0
  foreach member $members {
    set inst [lindex $member 2]
    set ports [dict get $pins_of $inst]
    set x 0
    set y 0
    foreach name $ports {
      set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set x [expr {$x / [llength $ports]}]
    set y [expr {$y / [llength $ports]}]
    set inward [expr {[ord::microns_to_dbu 2.0] + $index * 2 * $row_height}]
    if {$x <= $west_edge} {
      set step [expr {$west_band / max($count, 1)}]
      set stagger [expr {(int(round($y / $pin_step)) % 2) * $step / 2}]
      set prefix [port_prefix [lindex $ports 0]]
      if {[dict exists $stretch $prefix]} {
        lassign [dict get $stretch $prefix] low base scale
        set y [expr {$base + ($y - $low) * $scale}]
      }
      set x [expr {[$die xMin] + [ord::microns_to_dbu 2.0] + $index * $step + $stagger}]
      incr west
    } elseif {$y >= [$die yMax] - $inward} {
      set y [expr {[$die yMax] - $inward}]
    } else {
      set y [expr {[$die yMin] + $inward}]
    }
    $inst setLocation [expr {int($x / $site_width) * $site_width}] [expr {int($y / $row_height) * $row_height}]
    $inst setPlacementStatus FIRM
    incr moved
    incr index
  }
}
puts "Fixed $west of them in the west band"
puts "Fixed $moved port registers at their pins for global placement"

# Stand the copy of the core reset's last synchronizer stage that drives the
# partitions' rst_n pins (and u_core_state_sync) at the west end of the strip
# under the inner corner. From there it reaches u_slice3 in about 165 um and
# u_slice0 in at most 333 um, within the cycle, and it stays out of the
# channels. The stage is found as the register that the partitions' rst_n
# pins hang on. The other copies, one for each group of the top's own
# registers, are left to the placer, which stands each beside its loads.
set inner_x [expr {([$die xMin] + [$die xMax]) / 2}]
set reset_pins {}
set strip_top [$die yMax]
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend reset_pins [get_pins [$inst getName]/rst_n]
    set strip_top [expr {min($strip_top, [[$inst getBBox] yMin])}]
  }
}
foreach cell [get_fanin -to $reset_pins -flat -startpoints_only -only_cells] {
  if {![is_register $cell]} {
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  set y [expr {$strip_top - [ord::microns_to_dbu 5.0]}]
  $inst setLocation [expr {int($inner_x / $site_width) * $site_width}] [expr {int($y / $row_height) * $row_height}]
  $inst setPlacementStatus FIRM
  puts "Fixed [$inst getName] at the west end of the strip"
}

# Place the far slices' transport registers
source $::env(FLOW_DIR)/ddp_top/transport_registers.tcl

# Stand the registers that take the partitions' exception and correction
# flags and drive their injection inputs at the mean of those pins, moved
# into the hub region. Left to the placer they followed the register file's
# bus to the bridge in the north band, 600 um from u_slice3 (-107.9 ps).
set flags [dict create]
set points {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![regexp {^(exc|ecc|inj)_} [[$iterm getMTerm] getName]]} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[$iterm isInputSignal]} {
      set cells [get_fanin -to $pin -flat -startpoints_only -only_cells]
    } else {
      set cells [get_fanout -from $pin -flat -endpoints_only -only_cells]
    }
    foreach cell $cells {
      set register [sta::sta_to_db_inst $cell]
      if {[is_register $cell] && ![$register isBlock]} {
        dict set flags $register 1
      }
    }
    lassign [$iterm getAvgXY] - x y
    lappend points [list $x $y]
  }
}
# Add the registers one stage after the flags, the event counts, so that
# the reset's long branch to the north band stops at the flags' side
set outputs {}
foreach register [dict keys $flags] {
  foreach iterm [$register getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [get_pins [$register getName]/[[$iterm getMTerm] getName]]
    }
  }
}
foreach cell [get_fanout -from $outputs -flat -endpoints_only -only_cells] {
  set register [sta::sta_to_db_inst $cell]
  if {[is_register $cell] && ![$register isBlock] && ![string match ICG* [[$register getMaster] getName]]} {
    dict set flags $register 1
  }
}

set x 0.0
set y 0.0
foreach point $points {
  set x [expr {$x + [lindex $point 0]}]
  set y [expr {$y + [lindex $point 1]}]
}
set x [expr {int(min($x / [llength $points], $hub_east - [um 10.0]))}]
set y [expr {int($y / [llength $points])}]
spread [dict keys $flags] [expr {$x - [um 10.0]}] [expr {$y - [um 10.0]}] [expr {$x + [um 10.0]}] [expr {$y + [um 10.0]}]
puts [format "Fixed %d flag, injection and event registers at (%.1f %.1f)" [dict size $flags] \
  [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]

# Stand the APB bridge and the register file just north of the flags, all
# in one place. Left to the placer, the register file's counters and
# response bank followed the bridge to the APB pins in the north band while
# its event flags stayed in the hub, and the counters' clock gate enables
# ran over u_slice0 and missed by up to 247 ps (run 11 at the tree).
set register_file {}
foreach inst [$block getInsts] {
  if {[regexp {^u_(regs|apb_bridge)\.} [$inst getName]] && ![dict exists $flags $inst] &&
      [regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]} {
    lappend register_file $inst
  }
}
spread $register_file [expr {$x - [um 10.0]}] [expr {$y + [um 10.0]}] [expr {$x + [um 10.0]}] [expr {$y + [um 40.0]}]
puts [format "Fixed %d registers of the register file and the APB bridge at (%.1f %.1f) to (%.1f %.1f)" \
  [llength $register_file] [ord::dbu_to_microns [expr {$x - [um 10.0]}]] [ord::dbu_to_microns [expr {$y + [um 10.0]}]] \
  [ord::dbu_to_microns [expr {$x + [um 10.0]}]] [ord::dbu_to_microns [expr {$y + [um 40.0]}]]]
