# Floorplan and scan check

set design $::env(DESIGN_NAME)
set failures 0

proc result {ok message} {
  global failures
  if {$ok} {
    puts "  ok    $message"
  } else {
    puts "  FAIL  $message"
    incr failures
  }
}

puts "Checking $::env(CHECK_DATABASE) against the targets of $design"
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Utilization of cells, taps and macros over the core
puts "Utilization"
set used 0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $used / $core_area}]
set target $::env(UTILIZATION_TARGET)
set tolerance $::env(UTILIZATION_TOLERANCE)
result [expr {abs($utilization - $target) <= $tolerance}] \
  [format "utilization %.2f%% against the target of %s%% within %s points" $utilization $target $tolerance]

# Each SRAM stands upright with its back on a core edge and its pins facing
# the logic, with the keep-out in front of its pins free of rows and cells
puts "SRAMs and keep-outs"
set keepouts $::env(SRAM_KEEPOUTS)
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  result [expr {$orient in {R0 MY MX R180}}] "$name ($master) is upright ($orient)"
  set pins_west [expr {$orient in {R0 MX}}]
  if {$pins_west} {
    set back_on_edge [expr {[$box xMax] == [$core xMax]}]
    set face [$box xMin]
    set side west
  } else {
    set back_on_edge [expr {[$box xMin] == [$core xMin]}]
    set face [$box xMax]
    set side east
  }
  result $back_on_edge "$name has its back on the core edge and its pins facing $side"
  if {![dict exists $keepouts $master]} {
    result 0 "$name has a keep-out width in SRAM_KEEPOUTS"
    continue
  }
  set width [ord::microns_to_dbu [dict get $keepouts $master]]
  if {$pins_west} {
    set x1 [expr {$face - $width}]
    set x2 $face
  } else {
    set x1 $face
    set x2 [expr {$face + $width}]
  }
  set y1 [$box yMin]
  set y2 [$box yMax]
  set intruders 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x2 && [$row_box xMax] > $x1 && [$row_box yMin] < $y2 && [$row_box yMax] > $y1} {
      incr intruders
    }
  }
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $x2 && [$cell_box xMax] > $x1 && [$cell_box yMin] < $y2 && [$cell_box yMax] > $y1} {
      incr intruders
    }
  }
  result [expr {$intruders == 0}] \
    [format "%s keeps %.2f um before its pins clear (%d rows or cells inside)" $name [dict get $keepouts $master] $intruders]
}

# Signal pins lie on the level's own edges and never beside an SRAM that
# stands on the same edge
puts "Pin sides"
set edges $::env(PIN_EDGES)
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    lappend misplaced "[$bterm getName] (unplaced)"
    continue
  }
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMin] == [$die yMin]} {
    set edge bottom
  } elseif {[$box yMax] == [$die yMax]} {
    set edge top
  } elseif {[$box xMin] == [$die xMin]} {
    set edge left
  } else {
    set edge right
  }
  set shadowed 0
  set reach [ord::microns_to_dbu 2.0]
  foreach inst $macros {
    set macro_box [$inst getBBox]
    switch $edge {
      bottom {set near [expr {[$macro_box yMin] - [$die yMin] <= $reach}]}
      top {set near [expr {[$die yMax] - [$macro_box yMax] <= $reach}]}
      left {set near [expr {[$macro_box xMin] - [$die xMin] <= $reach}]}
      right {set near [expr {[$die xMax] - [$macro_box xMax] <= $reach}]}
    }
    if {$near && $edge in {bottom top} && $x > [$macro_box xMin] && $x < [$macro_box xMax]} {
      set shadowed 1
    }
    if {$near && $edge in {left right} && $y > [$macro_box yMin] && $y < [$macro_box yMax]} {
      set shadowed 1
    }
  }
  if {$edge ni $edges || $shadowed} {
    lappend misplaced "[$bterm getName] ($edge)"
  }
}
result [expr {[llength $misplaced] == 0}] \
  "all signal pins on the $edges edge, clear of the SRAMs ([llength $misplaced] misplaced: [lrange $misplaced 0 4])"

# Routing layers against the specification's limits
puts "Routing layers"
set limits [open $::env(PROJECT_DIR)/signoff/$design.limits.toml]
set text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(\w+)"} $text -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $text -> top_supply_layer
result [expr {$::env(MIN_ROUTING_LAYER) eq "M2"}] "signal routing starts at $::env(MIN_ROUTING_LAYER), on M2"
result [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] "signal routing ends at $::env(MAX_ROUTING_LAYER), the limit is $top_layer"
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_pins {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_layers [$layer getName]
      } elseif {[$layer getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
result [expr {[llength $high_pins] == 0}] "no signal pin above $top_layer ([llength $high_pins] found)"
set supply_layers [lsort -unique $supply_layers]
result [expr {$supply_layers eq $top_supply_layer}] "supply pins on $top_supply_layer (found on: $supply_layers)"
set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [[$tech findLayer $top_supply_layer] getRoutingLevel]} {
        incr high_wires
      }
    }
  }
}
result [expr {$high_wires == 0}] "no grid wire above $top_supply_layer ($high_wires found)"

# Every flop but the synchronizer stages is a scan flop whose enable comes
# from scan_en, through buffers only, and whose scan input is connected
puts "Scan flops"
set scan_enable [[$block findBTerm scan_en] getNet]
set plain {}
set loose {}
set scan_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master]} {
    continue
  }
  if {[regexp $::env(SCAN_EXCLUDE) [$inst getName]]} {
    continue
  }
  if {![string match SDFH* $master]} {
    lappend plain "[$inst getName] ($master)"
    continue
  }
  incr scan_flops
  set net [[$inst findITerm SE] getNet]
  for {set depth 0} {$net ne "NULL" && $net ne $scan_enable && $depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set driver [[$iterm getInst] findITerm A]
      }
    }
    set net [expr {$driver eq "" ? "NULL" : [$driver getNet]}]
  }
  if {$net ne $scan_enable || [[$inst findITerm SI] getNet] eq "NULL"} {
    lappend loose [$inst getName]
  }
}
result [expr {[llength $plain] == 0}] "every flop is a scan flop ([llength $plain] plain: [lrange $plain 0 4])"
result [expr {[llength $loose] == 0 && $scan_flops > 0}] \
  "$scan_flops scan flops take scan_en and a scan input ([llength $loose] do not: [lrange $loose 0 4])"

if {$failures} {
  puts "Floorplan check of $design: $failures FAILED"
  exit 1
}
puts "Floorplan check of $design: all passed"
