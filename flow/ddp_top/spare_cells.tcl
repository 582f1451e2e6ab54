# Spare cells of the top

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix spare_
set share $::env(SPARE_SHARE)
set reach 20.0
set margin 0.5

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
  lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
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
set budget [expr {int(ceil($share * $cell_area / $set_area))}]
puts [format "Spare cells: %.3f um2 a set, %.2f um long, %d sets for %.1f%% of cell area" \
  $set_area [expr {double($set_width) / $dbu}] $budget [expr {100 * $share}]]

# Collect the free stretch of every row: rows stop at the partitions' halos,
# and the channels, slivers and notch are blocked
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach area $blocked {
    lassign $area x1 y1 x2 y2
    if {[$box yMin] >= $y2 || [$box yMax] <= $y1} {
      continue
    }
    set next {}
    foreach piece $pieces {
      lassign $piece low high
      if {$x1 > $low} {
        lappend next [list $low [expr {min($high, $x1)}]]
      }
      if {$x2 < $high} {
        lappend next [list [expr {max($low, $x2)}] $high]
      }
    }
    set pieces $next
  }
  foreach piece $pieces {
    lassign $piece low high
    if {$high - $low >= $set_width} {
      lappend segments [list $low $high [$box yMin] [$row getOrient] [[$row getSite] getWidth] [$box xMin]]
    }
  }
}

# Sample the free rows every micron along and every other row up. A cell
# lies within 0.77 um of a sample and each spare within half the set's
# length of the set's centre, and legalization may move a set by half a
# micron, so a set covers the samples within this radius.
set row_height [[dict get $masters inv] getHeight]
set step_x 1.0
set step_y [expr {2.0 * $row_height / $dbu}]
set radius [expr {$reach - $margin - ($step_x + $step_y) / 2 - $set_width / 2.0 / $dbu}]
set samples {}
foreach segment $segments {
  lassign $segment low high y
  if {(($y - [[$block getCoreArea] yMin]) / $row_height) % 2} {
    continue
  }
  set cy [expr {($y + $row_height / 2.0) / $dbu}]
  for {set x [expr {$low / double($dbu) + $step_x / 2}]} {$x < $high / double($dbu)} {set x [expr {$x + $step_x}]} {
    lappend samples [list $x $cy]
  }
}
puts [format "Spare cells: %d samples of the free rows, cover radius %.1f um" [llength $samples] $radius]

# Keep the samples in square buckets of the radius
array unset bucket
set index 0
foreach sample $samples {
  lassign $sample x y
  lappend bucket([expr {int($x / $radius)}],[expr {int($y / $radius)}]) $index
  incr index
}

proc samples_near {x y} {
  upvar bucket bucket samples samples radius radius
  set found {}
  set bx [expr {int($x / $radius)}]
  set by [expr {int($y / $radius)}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      if {![info exists bucket([expr {$bx + $dx}],[expr {$by + $dy}])]} {
        continue
      }
      foreach i $bucket([expr {$bx + $dx}],[expr {$by + $dy}]) {
        lassign [lindex $samples $i] sx sy
        if {abs($sx - $x) + abs($sy - $y) <= $radius} {
          lappend found $i
        }
      }
    }
  }
  return $found
}

# Take every sample on a 4 um grid as a candidate point. Sweep the samples
# from west to east, and cover each one still open by the candidate that
# reaches it and the most other open samples. This needed 110 points where
# the greedy choice of the candidate covering most samples needed 140.
set candidates {}
foreach sample $samples {
  lassign $sample x y
  set key [expr {round($x / 4.0)}],[expr {round($y / 4.32)}]
  if {![info exists seen($key)]} {
    set seen($key) 1
    lappend candidates $sample
  }
}
array unset count
array unset covers
array unset covered_by
set c 0
foreach candidate $candidates {
  set covers($c) [samples_near {*}$candidate]
  set count($c) [llength $covers($c)]
  foreach i $covers($c) {
    lappend covered_by($i) $c
  }
  incr c
}
array unset covered
set points {}
foreach i [lsort -real -index 0 -indices $samples] {
  if {[info exists covered($i)]} {
    continue
  }
  set best -1
  foreach c $covered_by($i) {
    if {$best < 0 || $count($c) > $count($best)} {
      set best $c
    }
  }
  lappend points [lindex $candidates $best]
  foreach j $covers($best) {
    if {[info exists covered($j)]} {
      continue
    }
    set covered($j) 1
    foreach other $covered_by($j) {
      incr count($other) -1
    }
  }
}
puts "Spare cells: [llength $points] of [llength $candidates] candidate points cover every sample"

# Find the free row position nearest a point for a set, clear of the taps
# and a micron from other sets
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" || [string match TAPCELL* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax] 0]
  }
}
proc spare_position {x y} {
  upvar segments segments taken taken dbu dbu set_width width
  set gap $dbu
  set best {}
  set best_distance inf
  set px [expr {int($x * $dbu)}]
  set py [expr {int($y * $dbu)}]
  set reach [expr {50 * $dbu}]
  foreach segment $segments {
    lassign $segment low high row_y orient site origin
    set high [expr {$high - $width}]
    set dy [expr {abs($row_y - $py)}]
    if {$dy >= $best_distance || $dy > $reach} {
      continue
    }
    set intervals {}
    if {[dict exists $taken $row_y]} {
      foreach interval [dict get $taken $row_y] {
        if {abs([lindex $interval 0] - $px) < $reach} {
          lappend intervals $interval
        }
      }
    }
    set options [list [expr {min(max($px - $width / 2, $low), $high)}]]
    foreach interval $intervals {
      lassign $interval start end spacing
      lappend options [expr {$end + $spacing + $site - 1}] [expr {$start - $spacing - $width}]
    }
    foreach cx $options {
      set cx [expr {$origin + (($cx - $origin) / $site) * $site}]
      if {$cx < $low} {
        incr cx $site
      }
      if {$cx < $low || $cx > $high} {
        continue
      }
      set clear 1
      foreach interval $intervals {
        lassign $interval start end spacing
        if {$cx < $end + $spacing && $cx + $width + $spacing > $start} {
          set clear 0
          break
        }
      }
      set distance [expr {abs($cx + $width / 2 - $px) + $dy}]
      if {$clear && $distance < $best_distance} {
        set best_distance $distance
        set best [list $cx $row_y $orient]
      }
    }
  }
  if {$best eq {}} {
    error "Spare cells: no free row near ($x, $y)"
  }
  lassign $best cx row_y
  dict lappend taken $row_y [list $cx [expr {$cx + $width}] $gap]
  return $best
}

# Build one set at a row position: the tie cell drives every gate input and
# the flop's D, SI and SE, and the flop takes the clock. The spare flops stay
# off the scan chains, because an ECO that takes one cannot reorder a chain
# in metal without changing the test patterns, and on the chains their hops
# to the partitions missed hold (run 10b).
set clock_net [[$block findBTerm clk] getNet]
set sets {}
proc spare_add {x y} {
  upvar masters masters block block prefix prefix clock_net clock_net dbu dbu sets sets
  lassign [uplevel 1 [list spare_position $x $y]] px py orient
  set index [llength $sets]
  set tie_net [odb::dbNet_create $block ${prefix}${index}_low]
  set centres {}
  foreach kind {nand2 nor2 ao22 tie xor2 inv flop} {
    set master [dict get $masters $kind]
    set inst [odb::dbInst_create $block $master ${prefix}${index}_$kind]
    $inst setOrient $orient
    $inst setLocation $px $py
    $inst setPlacementStatus FIRM
    if {$kind ne "tie"} {
      dict set centres $kind [list [expr {($px + [$master getWidth] / 2.0) / $dbu}] \
                                   [expr {($py + [$master getHeight] / 2.0) / $dbu}]]
    }
    set px [expr {$px + [$master getWidth]}]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$kind eq "tie" && $pin eq "L"} {
        $iterm connect $tie_net
      } elseif {$kind eq "flop" && $pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
  }
  lappend sets $centres
}

# Place a set at every chosen point
foreach point $points {
  spare_add {*}$point
}

# Measure each sample's distance to the farthest of the nearest spares of
# each kind. Sets are kept in square buckets of the reach.
proc spare_distances {samples sets reach} {
  set buckets {}
  foreach centres $sets {
    lassign [dict get $centres flop] x y
    dict lappend buckets [list [expr {int($x / $reach)}] [expr {int($y / $reach)}]] $centres
  }
  set result {}
  foreach sample $samples {
    lassign $sample x y
    set bx [expr {int($x / $reach)}]
    set by [expr {int($y / $reach)}]
    set nearest {}
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [list [expr {$bx + $dx}] [expr {$by + $dy}]]
        if {![dict exists $buckets $key]} {
          continue
        }
        foreach centres [dict get $buckets $key] {
          dict for {kind centre} $centres {
            set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
            if {![dict exists $nearest $kind] || $distance < [dict get $nearest $kind]} {
              dict set nearest $kind $distance
            }
          }
        }
      }
    }
    lappend result [expr {[dict size $nearest] < 6 ? "inf" : [tcl::mathfunc::max {*}[dict values $nearest]]}]
  }
  return $result
}

# Add sets where the placement of the sets left a sample out of reach,
# worst first
set limit [expr {$reach - $margin - ($step_x + $step_y) / 2}]
set outside {}
foreach sample $samples distance [spare_distances $samples $sets $reach] {
  if {$distance > $limit} {
    lappend outside $sample
  }
}
set added 0
set tried {}
while {[llength $outside]} {
  set distances [spare_distances $outside $sets $reach]
  set worst [lindex [lsort -real -decreasing -indices $distances] 0]
  set target [lindex $outside $worst]
  puts [format "Spare cells: %.1f um from (%.2f %.2f), %d samples out of reach" [lindex $distances $worst] {*}$target [llength $outside]]
  spare_add {*}$target
  incr added
  dict incr tried $target
  set still {}
  foreach sample $outside distance [spare_distances $outside $sets $reach] {
    if {$distance <= $limit} {
      continue
    }
    if {[dict exists $tried $sample] && [dict get $tried $sample] > 1} {
      puts [format "Spare cells: no set within reach of %.2f %.2f" {*}$sample]
    } else {
      lappend still $sample
    }
  }
  set outside $still
}
puts [format "Spare cells: %d sets added where the chosen points left a sample beyond %.1f um" $added $limit]

# Put the rest of the budget beside the logic, a set at each chosen point in
# order of the cells placed within its reach
set ranked {}
foreach point $points {
  lassign $point px py
  set near 0
  foreach cell $cells {
    lassign $cell cx cy
    if {abs($cx - $px) + abs($cy - $py) <= $radius} {
      incr near
    }
  }
  lappend ranked [list $near $px $py]
}
set ranked [lsort -integer -decreasing -index 0 $ranked]
set extra [expr {max(0, $budget - [llength $sets])}]
for {set i 0} {$i < $extra} {incr i} {
  spare_add {*}[lrange [lindex $ranked [expr {$i % [llength $ranked]}]] 1 2]
}
puts "Spare cells: $extra sets beside the logic for the area share"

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

set spare_area [expr {[llength $sets] * $set_area}]
puts [format "Spare cells: %d sets, %.1f um2, %.2f%% of %.1f um2" [llength $sets] $spare_area \
  [expr {100 * $spare_area / $cell_area}] $cell_area]
