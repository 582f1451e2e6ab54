# Spare cell report

set prefix [expr {[info exists ::env(SPARE_PREFIX)] ? $::env(SPARE_PREFIX) : "spare_"}]
set share_limit [expr {[info exists ::env(SPARE_SHARE)] ? $::env(SPARE_SHARE) : 0.02}]
set reach [expr {[info exists ::env(SPARE_DISTANCE)] ? $::env(SPARE_DISTANCE) : 20.0}]
set kinds {NAND2xp5 NOR2xp33 INVx1 AO22x1 XOR2xp5 SDFHx1}
set families {NAND2 NOR2 INV AO22 XOR2 SDFH}

puts "Reading $::env(SPARE_DATABASE)"
read_db $::env(SPARE_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]

# Sort the cells into spares and the level's own cells. Taps, fill and
# decaps count as neither, and nor do the spares' tie cells. A spare is
# known by its family, since timing repair may resize the spare flops.
set cell_area 0.0
set spare_area 0.0
set cells {}
set spares {}
foreach kind $kinds {
  dict set spares $kind {}
}
set map {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]]} {
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_FEEDTHRU CORE_ANTENNACELL}} {
    continue
  }
  if {[regexp {^(TAPCELL|FILL|DECAP)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set kind ""
  foreach family $families name $kinds {
    if {[string match ${family}x* [$master getName]]} {
      set kind $name
    }
  }
  if {[string first $prefix [$inst getName]] == 0} {
    lappend map [list [$inst getName] [$master getName] [expr {[$box xMin] / double($dbu)}] \
                      [expr {[$box yMin] / double($dbu)}] [$inst getOrient] [$inst getPlacementStatus]]
    if {$kind in $kinds} {
      dict lappend spares $kind [list $x $y]
      set spare_area [expr {$spare_area + $area}]
    }
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  lappend cells [list $x $y]
}
puts [format "%d cells of %s, %.1f um2" [llength $cells] $design $cell_area]

# Write the spare cell map
set map_file $::env(SPARE_MAP)
set channel [open $map_file w]
puts $channel "Spare cells of $design"
puts $channel [format "%-24s %-22s %10s %10s %-6s %s" instance cell x_um y_um orient status]
foreach entry [lsort -dictionary -index 0 $map] {
  puts $channel [format "%-24s %-22s %10.3f %10.3f %-6s %s" {*}$entry]
}
close $channel
puts "Wrote [llength $map] spare instances to $map_file"

# Find the largest distance from a cell to the nearest spare of each kind.
# Spares sit in square buckets of the reach, searched in growing rings.
proc nearest_spare {x y buckets reach rings} {
  set bx [expr {int(floor($x / $reach))}]
  set by [expr {int(floor($y / $reach))}]
  set best inf
  for {set ring 0} {$ring <= $rings} {incr ring} {
    if {$best <= ($ring - 1) * $reach} {
      break
    }
    for {set i [expr {$bx - $ring}]} {$i <= $bx + $ring} {incr i} {
      for {set j [expr {$by - $ring}]} {$j <= $by + $ring} {incr j} {
        if {max(abs($i - $bx), abs($j - $by)) != $ring || ![dict exists $buckets "$i $j"]} {
          continue
        }
        foreach spare [dict get $buckets "$i $j"] {
          lassign $spare sx sy
          set distance [expr {abs($x - $sx) + abs($y - $sy)}]
          if {$distance < $best} {
            set best $distance
          }
        }
      }
    }
  }
  return $best
}

set die [$block getDieArea]
set rings [expr {int(max([$die dx], [$die dy]) / $dbu / $reach) + 2}]
set failures 0
puts [format "%-10s %6s %12s  %s" kind count worst_um "worst cell at (um)"]
foreach kind $kinds {
  set buckets {}
  foreach spare [dict get $spares $kind] {
    lassign $spare sx sy
    dict lappend buckets "[expr {int(floor($sx / $reach))}] [expr {int(floor($sy / $reach))}]" $spare
  }
  set worst 0.0
  set worst_at {}
  if {[dict size $buckets]} {
    foreach cell $cells {
      set distance [nearest_spare {*}$cell $buckets $reach $rings]
      if {$distance > $worst} {
        set worst $distance
        set worst_at $cell
      }
    }
  } else {
    set worst inf
  }
  set ok [expr {$worst <= $reach}]
  if {!$ok} {
    incr failures
  }
  puts [format "%-10s %6d %12.2f  %-24s %s" $kind [llength [dict get $spares $kind]] $worst \
    [expr {$worst_at eq {} ? "-" : [format "%.2f %.2f" {*}$worst_at]}] [expr {$ok ? "pass" : "FAIL"}]]
}

# Hold the spare area to its share of the level's cell area
set share [expr {$cell_area > 0 ? $spare_area / $cell_area : 0}]
set ok [expr {$share >= $share_limit}]
if {!$ok} {
  incr failures
}
puts [format "Spare area %.2f um2, %.2f%% of cell area, limit %.1f%%: %s" $spare_area \
  [expr {100 * $share}] [expr {100 * $share_limit}] [expr {$ok ? "pass" : "FAIL"}]]

if {$failures} {
  puts "Spare report of $design: $failures FAILED"
  exit 1
}
puts "Spare report of $design: passed, every cell within $reach um of each spare kind"
