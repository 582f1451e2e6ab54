# Registers fixed for global placement

set block [ord::get_db_block]
set die [$block getDieArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Clocks, resets and test controls reach whole domains and are left out
set skipped {clk pclk rst_n presetn scan_en test_mode}

proc is_register {cell} {
  return [regexp {^(DFF|SDF|ICG)} [get_property $cell ref_name]]
}

# Collect the registers that take each input or drive each output
set pins_of [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $skipped || [[$block findBTerm $name] getSigType] ne "SIGNAL"} {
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
set depth [dict create]
set moved 0
dict for {inst ports} $pins_of {
  set x 0
  set y 0
  foreach name $ports {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x [expr {$x / [llength $ports]}]
  set y [expr {$y / [llength $ports]}]
  set key [lindex $ports 0]
  dict incr depth $key
  set inward [expr {[ord::microns_to_dbu 2.0] + ([dict get $depth $key] - 1) * 2 * $row_height}]
  if {$x <= [$die xMin] + $inward} {
    set x [expr {[$die xMin] + $inward}]
  } elseif {$y >= [$die yMax] - $inward} {
    set y [expr {[$die yMax] - $inward}]
  } else {
    set y [expr {[$die yMin] + $inward}]
  }
  $inst setLocation [expr {int($x / $site_width) * $site_width}] [expr {int($y / $row_height) * $row_height}]
  $inst setPlacementStatus FIRM
  incr moved
}
puts "Fixed $moved port registers at their pins for global placement"

# Stand the core reset's last synchronizer stage, which drives the
# synchronous reset of every register in the top and the partitions, at the
# inner corner. That is the middle of its sinks, so no branch of its buffer
# tree crosses the whole die within the cycle. The stage is found as the
# register that the partitions' rst_n pins hang on.
set inner_x [expr {([$die xMin] + [$die xMax]) / 2}]
set inner_y [expr {([$die yMin] + [$die yMax]) / 2}]
set reset_pins {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend reset_pins [get_pins [$inst getName]/rst_n]
  }
}
foreach cell [get_fanin -to $reset_pins -flat -startpoints_only -only_cells] {
  if {![is_register $cell]} {
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  set x [expr {$inner_x - [ord::microns_to_dbu 4.0]}]
  set y [expr {$inner_y - [ord::microns_to_dbu 6.0]}]
  $inst setLocation [expr {int($x / $site_width) * $site_width}] [expr {int($y / $row_height) * $row_height}]
  $inst setPlacementStatus FIRM
  puts "Fixed [$inst getName] at the inner corner"
}
