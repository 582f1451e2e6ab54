# Taps in blocked rows

# Remove the tap and end cells that stand in the blocked channels and
# slivers. No other cell can be placed there, and legalization reports a
# fixed cell on a blocked site as off its row (DPL-0004).
set block [ord::get_db_block]
set blocked {}
foreach blockage [$block getBlockages] {
  lappend blocked [$blockage getBBox]
}
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  set cell [$inst getBBox]
  foreach box $blocked {
    if {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts "Removed $removed tap and end cells from blocked rows"

# Give each open stretch of a row that has no tap a tap at its west end and
# one every 25 um after it. The pockets in the channels had none: their rows
# are too short for tapcell, or lost their taps to the blockages beside
# them, so cells there stood up to 53 um from a tap and 32 n-wells at
# x 138.9 um reached none (run 10b). The taps are locked as tapcell locks
# its own, because placed only firmly they were legalized off their rows
# (run 11).
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]
set tap_pitch [ord::microns_to_dbu 25.0]
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set box [$inst getBBox]
    lappend taps [list [$box xMin] [$box yMin] [$box xMax]]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_bottom [$box yMin]
  set row_top [$box yMax]
  set site [[$row getSite] getWidth]
  set origin [$box xMin]

  # Cut the row at the blockages that cover it
  set stretches [list [list [$box xMin] [$box xMax]]]
  foreach blockage $blocked {
    if {[$blockage yMin] >= $row_top || [$blockage yMax] <= $row_bottom} {
      continue
    }
    set cut {}
    foreach stretch $stretches {
      lassign $stretch low high
      if {[$blockage xMax] <= $low || [$blockage xMin] >= $high} {
        lappend cut $stretch
        continue
      }
      if {[$blockage xMin] > $low} {
        lappend cut [list $low [$blockage xMin]]
      }
      if {[$blockage xMax] < $high} {
        lappend cut [list [$blockage xMax] $high]
      }
    }
    set stretches $cut
  }

  # Add taps where a stretch has none
  foreach stretch $stretches {
    lassign $stretch low high
    set low [expr {$origin + (($low - $origin + $site - 1) / $site) * $site}]
    if {$high - $low < $tap_width} {
      continue
    }
    set tapped 0
    foreach tap $taps {
      lassign $tap tap_left tap_bottom tap_right
      if {$tap_bottom == $row_bottom && $tap_left >= $low && $tap_right <= $high} {
        set tapped 1
        break
      }
    }
    if {$tapped} {
      continue
    }
    for {set x $low} {$x + $tap_width <= $high} {incr x $tap_pitch} {
      set tap [odb::dbInst_create $block $tap_master "pocket_tap_$added"]
      $tap setOrient [$row getOrient]
      $tap setLocation $x $row_bottom
      $tap setPlacementStatus LOCKED
      incr added
    }
  }
}
puts "Added $added taps to open row stretches without one"
