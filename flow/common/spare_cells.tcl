# Spare cell insertion

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix [expr {[info exists ::env(SPARE_PREFIX)] ? $::env(SPARE_PREFIX) : "spare_"}]
set share [expr {[info exists ::env(SPARE_SHARE)] ? $::env(SPARE_SHARE) : 0.02}]
set reach [expr {[info exists ::env(SPARE_DISTANCE)] ? $::env(SPARE_DISTANCE) : 20.0}]
set margin [expr {[info exists ::env(SPARE_MARGIN)] ? $::env(SPARE_MARGIN) : 1.0}]
set per_point [expr {[info exists ::env(SPARE_SETS_PER_POINT)] ? $::env(SPARE_SETS_PER_POINT) : 1}]
set clusters [expr {[info exists ::env(SPARE_CLUSTERS)] ? $::env(SPARE_CLUSTERS) : ""}]
set clock_port [expr {[info exists ::env(SPARE_CLOCK)] ? $::env(SPARE_CLOCK) : "clk"}]
set cover [expr {[info exists ::env(SPARE_COVER)] ? $::env(SPARE_COVER) : "rows"}]

foreach inst [$block getInsts] {
  if {[string first $prefix [$inst getName]] == 0} {
    error "Spare cells: [$block getName] already holds instances named $prefix*"
  }
}

# Cells that count for area and distance. Taps, fill and decaps are left out.
proc spare_counted {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]]} {
    return 0
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_FEEDTHRU CORE_ANTENNACELL}} {
    return 0
  }
  return [expr {![regexp {^(TAPCELL|FILL|DECAP)} [$master getName]]}]
}

# Measure the cell area and the threshold flavour in most use
set cell_area 0.0
set flavours {}
set cells {}
foreach inst [$block getInsts] {
  if {![spare_counted $inst]} {
    continue
  }
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
  set box [$inst getBBox]
  lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set flavour [lindex [lsort -stride 2 -index 1 -integer -decreasing $flavours] 0]
puts [format "Spare cells: %d cells, %.1f um2 of cell area, %s threshold" [llength $cells] $cell_area $flavour]

# One set: gates, a scan flop and the tie cell that holds their inputs low
set kinds {nand2 NAND2xp5 nor2 NOR2xp33 ao22 AO22x1 tie TIELOx1 xor2 XOR2xp5 inv INVx1 flop SDFHx1}
set set_width 0
set set_area 0.0
foreach {kind cell} $kinds {
  set master [$db findMaster ${cell}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    error "Spare cells: no master ${cell}_ASAP7_75t_$flavour"
  }
  dict set masters $kind $master
  set set_width [expr {$set_width + [$master getWidth]}]
  if {$kind ne "tie"} {
    set set_area [expr {$set_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
set flop_width [[dict get $masters flop] getWidth]
set gate_width [expr {$set_width - $flop_width}]
set budget [expr {int(ceil($share * $cell_area / $set_area))}]
puts [format "Spare cells: %.3f um2 a set, %d sets for %.1f%% of cell area" $set_area $budget [expr {100 * $share}]]

# Collect the row segments that can take a set or at least half of one
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < max($gate_width, $flop_width)} {
    continue
  }
  lappend rows [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient] \
                     [[$row getSite] getWidth] [$box xMin]]
}
set taken {}

# Find the free row position nearest a point, in microns, for a given width
# in database units. Sets already placed keep a gap of one micron around them.
proc spare_position {x y width rows taken_name dbu} {
  upvar $taken_name taken
  set gap [expr {int(1.0 * $dbu)}]
  set best {}
  set best_distance inf
  set px [expr {int($x * $dbu)}]
  set py [expr {int($y * $dbu)}]
  foreach row $rows {
    lassign $row low high row_y orient site origin
    set high [expr {$high - $width}]
    set dy [expr {abs($row_y - $py)}]
    if {$high < $low || $dy >= $best_distance} {
      continue
    }
    set cx [expr {min(max($px - $width / 2, $low), $high)}]
    set cx [expr {$origin + (($cx - $origin) / $site) * $site}]
    if {[dict exists $taken $row_y]} {
      foreach interval [lsort -index 0 -integer [dict get $taken $row_y]] {
        lassign $interval start end
        if {$cx < $end + $gap && $cx + $width + $gap > $start} {
          set cx [expr {$origin + (($end + $gap - $origin + $site - 1) / $site) * $site}]
        }
      }
      if {$cx > $high} {
        continue
      }
    }
    set distance [expr {abs($cx + $width / 2 - $px) + $dy}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $cx $row_y $orient]
    }
  }
  if {$best eq {}} {
    error "Spare cells: no free row near ($x, $y)"
  }
  lassign $best cx row_y
  dict lappend taken $row_y [list $cx [expr {$cx + $width}]]
  return $best
}

# Build one set at a row position: the tie cell drives every gate input
# and the flop's D, the flop takes the clock and scan enable, and SI stays
# open for the chains
set clock_net [[$block findBTerm $clock_port] getNet]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend scan_flops [list [$box xMin] [$box yMin] [[$inst findITerm SE] getNet]]
  }
}
set sets {}
proc spare_build {index parts masters block prefix clock_net scan_flops dbu} {
  set tie_net [odb::dbNet_create $block ${prefix}${index}_low]
  set centres {}
  foreach {position kinds} $parts {
    lassign $position x y orient
    foreach kind $kinds {
      set master [dict get $masters $kind]
      set inst [odb::dbInst_create $block $master ${prefix}${index}_$kind]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set centres $kind [list [expr {($x + [$master getWidth] / 2.0) / $dbu}] \
                                   [expr {($y + [$master getHeight] / 2.0) / $dbu}]]
      set x [expr {$x + [$master getWidth]}]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$kind eq "tie" && $pin eq "L"} {
          $iterm connect $tie_net
        } elseif {$kind eq "flop" && $pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {$kind eq "flop" && $pin eq "SE"} {
          set nearest inf
          foreach flop $scan_flops {
            lassign $flop fx fy net
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$distance < $nearest} {
              set nearest $distance
              set enable $net
            }
          }
          $iterm connect $enable
        } elseif {[$iterm isInputSignal] && $pin ne "SI"} {
          $iterm connect $tie_net
        }
      }
    }
  }
  dict unset centres tie
  return $centres
}

# Place a set in one row, or split it over two rows where one row is too
# short, and return the centre of each spare
proc spare_add {index x y split} {
  upvar set_width set_width gate_width gate_width flop_width flop_width rows rows taken taken \
        masters masters block block prefix prefix clock_net clock_net scan_flops scan_flops dbu dbu
  set gates {nand2 nor2 ao22 tie xor2 inv}
  if {$split} {
    set parts [list [spare_position $x $y $gate_width $rows taken $dbu] $gates \
                    [spare_position $x $y $flop_width $rows taken $dbu] flop]
  } else {
    set parts [list [spare_position $x $y $set_width $rows taken $dbu] [concat $gates flop]]
  }
  return [spare_build $index $parts $masters $block $prefix $clock_net $scan_flops $dbu]
}

# Sample the rows every micron along and every other row up, so that
# cells that repair and the clock tree add later are in reach as well.
# With SPARE_COVER set to cells, only the cells placed now are reached.
set core [$block getCoreArea]
set row_step [expr {2 * [[dict get $masters inv] getHeight]}]
set targets $cells
foreach row [$block getRows] {
  set box [$row getBBox]
  if {$cover eq "cells" || ([$box yMin] - [$core yMin]) % $row_step} {
    continue
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set low [expr {[$box xMin] / double($dbu)}]
  set high [expr {[$box xMax] / double($dbu)}]
  for {set x [expr {$low + 0.5}]} {$x < $high} {set x [expr {$x + 1.0}]} {
    lappend targets [list $x $y]
  }
}

# Lay the lattice over the core: rows 18 um apart, points 36 um apart along
# a row, every other row shifted by 18 um. A point reaches a target within
# the limit less the set's own length, and the limit keeps a margin because
# legalization moves the spares a little.
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set pitch 36.0
set row_pitch 18.0
set limit [expr {$reach - $margin}]
set radius [expr {$limit - $set_width / double($dbu)}]
set covers {}
set position 0
foreach target $targets {
  lassign $target tx ty
  set j0 [expr {int(round(($ty - $y0) / $row_pitch))}]
  for {set j [expr {$j0 - 1}]} {$j <= $j0 + 1} {incr j} {
    set shift [expr {($j % 2) * $row_pitch}]
    set i0 [expr {int(round(($tx - $x0 - $shift) / $pitch))}]
    for {set i [expr {$i0 - 1}]} {$i <= $i0 + 1} {incr i} {
      set px [expr {$x0 + $shift + $i * $pitch}]
      set py [expr {$y0 + $j * $row_pitch}]
      if {abs($tx - $px) + abs($ty - $py) <= $radius} {
        dict lappend covers [list $px $py] $position
      }
    }
  }
  incr position
}
set candidates [dict size $covers]

# Keep the fewest points that reach every target they can
set open {}
foreach covered [dict values $covers] {
  foreach position $covered {
    dict set open $position 1
  }
}
set points {}
while {[dict size $open]} {
  set best {}
  set best_count 0
  dict for {point covered} $covers {
    set count 0
    foreach position $covered {
      incr count [dict exists $open $position]
    }
    if {$count > $best_count} {
      set best_count $count
      set best $point
    }
  }
  if {$best_count == 0} {
    break
  }
  lappend points $best
  foreach position [dict get $covers $best] {
    dict unset open $position
  }
  dict unset covers $best
}
puts "Spare cells: [llength $targets] cells and row points, [llength $points] of $candidates lattice points reach them"
set lattice [llength $points]

# Share the budget: sets on every lattice point first, the rest in clusters
while {$per_point > 1 && $lattice * $per_point > $budget} {
  incr per_point -1
}
puts "Spare cells: $lattice lattice points with $per_point sets each"
set index 0
foreach point $points {
  for {set copy 0} {$copy < $per_point} {incr copy} {
    lappend sets [spare_add $index {*}$point 0]
    incr index
  }
}

# Measure each cell's distance to the nearest spare of every kind. Sets are
# kept in square buckets of the reach.
proc spare_distances {cells sets reach} {
  set buckets {}
  foreach centres $sets {
    lassign [dict get $centres flop] x y
    dict lappend buckets [list [expr {int($x / $reach)}] [expr {int($y / $reach)}]] $centres
  }
  set result {}
  foreach cell $cells {
    lassign $cell cx cy
    set bx [expr {int($cx / $reach)}]
    set by [expr {int($cy / $reach)}]
    set nearest {}
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [list [expr {$bx + $dx}] [expr {$by + $dy}]]
        if {![dict exists $buckets $key]} {
          continue
        }
        foreach centres [dict get $buckets $key] {
          dict for {kind centre} $centres {
            set distance [expr {abs($cx - [lindex $centre 0]) + abs($cy - [lindex $centre 1])}]
            if {![dict exists $nearest $kind] || $distance < [dict get $nearest $kind]} {
              dict set nearest $kind $distance
            }
          }
        }
      }
    }
    if {[dict size $nearest] < 6} {
      lappend result inf
    } else {
      lappend result [tcl::mathfunc::max {*}[dict values $nearest]]
    }
  }
  return $result
}

# Add sets where a target still lies out of reach, worst first. Where a
# whole set beside it is still too far, as in a narrow channel, the set is
# split over two rows. A target that neither reaches is reported and left.
set outside {}
foreach cell $targets distance [spare_distances $targets $sets $reach] {
  if {$distance > $limit} {
    lappend outside $cell
  }
}
set added 0
set tried {}
while {[llength $outside]} {
  set distances [spare_distances $outside $sets $reach]
  set worst [lindex [lsort -real -decreasing -indices $distances] 0]
  if {[lindex $distances $worst] <= $limit} {
    break
  }
  set target [lindex $outside $worst]
  lappend sets [spare_add $index {*}$target [dict exists $tried $target]]
  incr index
  incr added
  set still {}
  foreach cell $outside distance [spare_distances $outside $sets $reach] {
    if {$distance > $limit} {
      if {$cell ne $target} {
        lappend still $cell
      } elseif {![dict exists $tried $cell]} {
        dict set tried $cell 1
        lappend still $cell
      } else {
        puts [format "Spare cells: no row within reach of %.2f %.2f" {*}$cell]
      }
    }
  }
  set outside $still
}
puts "Spare cells: $added sets added where the lattice left a target out of reach"

# Spread the rest of the budget over the lattice when no cluster is named
set remaining [expr {max($budget - $index, [llength $clusters])}]
if {[llength $clusters] == 0} {
  for {set copy 0} {$copy < $remaining} {incr copy} {
    lappend sets [spare_add $index {*}[lindex $points [expr {$copy % $lattice}]] 0]
    incr index
  }
}

# Place the rest beside the named logic, at least one set a cluster. Each
# cluster is a list of instance name prefixes joined by |, matched against
# names with their escapes removed.
set count 0
foreach cluster $clusters {
  set share_of [expr {$remaining / [llength $clusters] + ($count < $remaining % [llength $clusters])}]
  incr count
  set sx 0.0
  set sy 0.0
  set found 0
  foreach inst [$block getInsts] {
    if {![spare_counted $inst]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach name_prefix [split $cluster |] {
      if {[string first $name_prefix $name] == 0} {
        set box [$inst getBBox]
        set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        incr found
        break
      }
    }
  }
  if {$found == 0} {
    error "Spare cells: no instance matches the cluster $cluster"
  }
  set centre [list [expr {$sx / $found}] [expr {$sy / $found}]]
  puts [format "Spare cells: %d sets beside %s (%d cells, centre %.1f %.1f)" $share_of $cluster $found {*}$centre]
  for {set copy 0} {$copy < $share_of} {incr copy} {
    lappend sets [spare_add $index {*}$centre 0]
    incr index
  }
}

# Join the new cells to the supplies, then hold the gates and ties. The
# flops stay free because the clock tree builder stops at a dont_touch flop.
global_connect
foreach inst [$block getInsts] {
  if {[string first $prefix [$inst getName]] == 0 && ![string match *_flop [$inst getName]]} {
    $inst setDoNotTouch true
  }
}
foreach net [$block getNets] {
  if {[string first $prefix [$net getName]] == 0 && [string match *_low [$net getName]]} {
    $net setDoNotTouch true
  }
}

set spare_area [expr {$index * $set_area}]
puts [format "Spare cells: %d sets, %.1f um2, %.2f%% of %.1f um2" $index $spare_area \
  [expr {100 * $spare_area / $cell_area}] $cell_area]
