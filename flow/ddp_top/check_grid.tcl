# Power grid checks

source $::env(FLOW_DIR)/common/check_grid.tcl

# Count the vias from each partition's M6 supply pins up to an M7 strap of
# the same net. A partition that has none is not fed, although every shape of
# the net may still be connected.
set block [ord::get_db_block]
set starved 0
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set straps {}
    set cuts {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          if {[[$wire getTechLayer] getName] eq "M7"} {
            lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
          }
          continue
        }
        set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
        if {[[$via getBottomLayer] getName] eq "M6" && [[$via getTopLayer] getName] eq "M7" &&
            [$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] &&
            [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
          lappend cuts [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
    set fed 0
    foreach cut $cuts {
      lassign $cut x1 y1 x2 y2
      foreach strap $straps {
        lassign $strap sx1 sy1 sx2 sy2
        if {$x1 >= $sx1 && $x2 <= $sx2 && $y1 >= $sy1 && $y2 <= $sy2} {
          incr fed
          break
        }
      }
    }
    puts [format "Partition %-8s %s: %d vias up to the M7 straps" [$inst getName] $net_name $fed]
    if {!$fed} {
      incr starved
    }
  }
}
if {$starved} {
  error "$starved partition supply pins are not fed from the M7 straps"
}
