# Placed congestion

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(CONGESTION_DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set report_file $::env(CONGESTION_REPORT)

# Route on the platform's layers and adjustments. With M7 as its top layer the
# global router leaves M7 unused above a block whose M6 is obstructed, and
# detours every net around the partitions. Give it M8 under an obstruction
# over the whole die, which no net can take, so that M7 over the partitions
# counts. The obstruction lives only in this session.
source $::env(FASTROUTE_TCL)
set die [$block getDieArea]
odb::dbObstruction_create $block [$tech findLayer M8] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
set_routing_layers -signal M2-M8 -clock M4-M8
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file [file rootname $report_file]_overflow.rpt

# Count the guides by layer, none of which may use M8
set by_layer [dict create]
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    dict incr by_layer [[$guide getLayer] getName]
  }
}
if {[dict exists $by_layer M8]} {
  error "[dict get $by_layer M8] route guides use M8"
}

proc partition_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign [partition_box u_slice0] slice0_left slice0_bottom slice0_right slice0_top
lassign [partition_box u_slice1] slice1_left slice1_bottom slice1_right slice1_top
lassign [partition_box u_slice2] slice2_left slice2_bottom slice2_right slice2_top
lassign [partition_box u_cmpl] cmpl_left cmpl_bottom cmpl_right cmpl_top

# Measure a cut across a region: the wires that cross it on each layer of
# the cut's direction against the free tracks there. A vertical cut at x from
# low to high counts horizontal layers, and a horizontal cut at y counts
# vertical ones. Tracks under supply wires are not free.
proc cut {title direction at low high} {
  set block [ord::get_db_block]
  set rows {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7} {
      continue
    }
    if {($direction eq "vertical") != ([$layer getDirection] eq "HORIZONTAL")} {
      continue
    }

    # Find the supply wires that the cut crosses on this layer
    set supply {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire getTechLayer] ne $layer} {
            continue
          }
          if {$direction eq "vertical" && [$wire xMin] <= $at && [$wire xMax] >= $at} {
            lappend supply [list [$wire yMin] [$wire yMax]]
          } elseif {$direction eq "horizontal" && [$wire yMin] <= $at && [$wire yMax] >= $at} {
            lappend supply [list [$wire xMin] [$wire xMax]]
          }
        }
      }
    }

    # Count the tracks across the cut that no supply wire covers
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$direction eq "vertical" ? [$grid getGridY] : [$grid getGridX]}]
    set free 0
    foreach track $tracks {
      if {$track < $low || $track > $high} {
        continue
      }
      set covered 0
      foreach span $supply {
        if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        incr free
      }
    }

    # Count the nets whose guides cross the cut on this layer
    set crossing 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach guide [$net getGuides] {
        if {[$guide getLayer] ne $layer} {
          continue
        }
        set box [$guide getBox]
        if {$direction eq "vertical"} {
          set hit [expr {[$box xMin] < $at && [$box xMax] > $at && [$box yMax] > $low && [$box yMin] < $high}]
        } else {
          set hit [expr {[$box yMin] < $at && [$box yMax] > $at && [$box xMax] > $low && [$box xMin] < $high}]
        }
        if {$hit} {
          incr crossing
          break
        }
      }
    }
    lappend rows [list [$layer getName] $crossing $free]
  }
  return [list $title $rows]
}

# Place the cuts where most wires pass: at the west end of
# u_slice2 across the south strip, under u_cmpl on the way to the hubs,
# across the channel between u_slice0 and u_slice1 half way up, and across
# the channel over u_cmpl at the west end of u_slice1
set cuts [list \
  [cut "south strip at the west end of u_slice2" vertical $slice2_left 0 $slice2_bottom] \
  [cut "south strip at the west end of u_cmpl" vertical $cmpl_left 0 $cmpl_bottom] \
  [cut "channel between u_slice0 and u_slice1" horizontal [expr {($slice0_bottom + $slice0_top) / 2}] $slice0_right $slice1_left] \
  [cut "channel over u_cmpl at the west end of u_slice1" vertical $slice1_left $cmpl_top $slice1_bottom]]

# Regions for the congestion map, away from the partitions
set regions [list \
  [list "south strip under u_slice2 and u_slice3" $slice2_left [$die yMin] [$die xMax] $slice2_bottom] \
  [list "south strip under u_cmpl" $cmpl_left [$die yMin] $cmpl_right $cmpl_bottom] \
  [list "channel between u_slice0 and u_slice1" $slice0_right $slice0_bottom $slice1_left $slice0_top] \
  [list "channel over u_cmpl" $cmpl_left $cmpl_top $cmpl_right $slice1_bottom] \
  [list "whole design" [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]

# Read the router's congestion map of one layer, and keep for each region the
# mean and the worst cell and the cells past their capacity. Cells inside a
# partition or the notch have no capacity and are left out.
proc map_of {layer} {
  global regions blocked_boxes congestion_dir
  gui::set_heatmap Routing Layer $layer
  gui::set_heatmap Routing rebuild
  set csv $congestion_dir/congestion_$layer.csv
  gui::dump_heatmap Routing $csv
  set file [open $csv]
  gets $file
  set stats {}
  foreach region $regions {
    lappend stats {0 0.0 0.0 0}
  }
  while {[gets $file line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 value
    set x [ord::microns_to_dbu [expr {($x0 + $x1) / 2}]]
    set y [ord::microns_to_dbu [expr {($y0 + $y1) / 2}]]
    set inside 0
    foreach box $blocked_boxes {
      lassign $box bx1 by1 bx2 by2
      if {$x > $bx1 && $x < $bx2 && $y > $by1 && $y < $by2} {
        set inside 1
        break
      }
    }
    if {$inside} {
      continue
    }
    set index 0
    foreach region $regions {
      lassign $region title rx1 ry1 rx2 ry2
      if {$x > $rx1 && $x < $rx2 && $y > $ry1 && $y < $ry2} {
        lassign [lindex $stats $index] cells sum worst over
        lset stats $index [list [incr cells] [expr {$sum + $value}] [expr {max($worst, $value)}] \
          [expr {$over + ($value > 100.0)}]]
      }
      incr index
    }
  }
  close $file
  file delete $csv
  return $stats
}

# Show the map once, which fills it, and keep the picture
set congestion_dir [file dirname $report_file]
set blocked_boxes [list [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}] [$die xMax] [$die yMax]]]
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set box [$inst getBBox]
    lappend blocked_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
save_image -display_option {{Heat Maps/Routing Congestion} true} -width 320 $congestion_dir/congestion.png
set maps {}
foreach layer {M2 M3 M4 M5 M6 M7} {
  dict set maps $layer [map_of $layer]
}

# Write the report
set file [open $report_file w]
puts $file "Global route of the placed design, guides by layer: $by_layer"
puts $file ""
foreach entry $cuts {
  lassign $entry title rows
  puts $file $title
  puts $file [format "  %-6s %9s %12s %7s" layer crossing "free tracks" usage]
  set crossing_total 0
  set free_total 0
  foreach row $rows {
    lassign $row layer crossing free
    puts $file [format "  %-6s %9d %12d %6.0f%%" $layer $crossing $free [expr {$free ? 100.0 * $crossing / $free : 0}]]
    incr crossing_total $crossing
    incr free_total $free
  }
  puts $file [format "  %-6s %9d %12d %6.0f%%" all $crossing_total $free_total [expr {$free_total ? 100.0 * $crossing_total / $free_total : 0}]]
}
puts $file ""
puts $file "Congestion map by region and layer: mean and worst use of a global-route cell, and cells past capacity"
set index 0
foreach region $regions {
  puts $file [lindex $region 0]
  foreach layer {M2 M3 M4 M5 M6 M7} {
    lassign [lindex [dict get $maps $layer] $index] cells sum worst over
    puts $file [format "  %-4s %6d cells  mean %5.1f%%  worst %6.1f%%  over capacity %d" $layer $cells \
      [expr {$cells ? $sum / $cells : 0}] $worst $over]
  }
  incr index
}
close $file
puts "Wrote $report_file"
puts [exec cat $report_file]
