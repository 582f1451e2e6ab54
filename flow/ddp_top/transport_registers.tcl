# Transport registers

# ORFS sources this file inside a procedure
global step columns rows free channels

set block [ord::get_db_block]
set die [$block getDieArea]
set inner_x [expr {([$die xMin] + [$die xMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Release the registers fixed for global placement
set released 0
foreach inst [$block getInsts] {
  if {![$inst isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Released $released fixed registers"

proc is_register {cell} {
  return [regexp {^(DFF|SDF|ICG)} [get_property $cell ref_name]]
}

proc centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Locate a pin or port; a pin of a standard cell stands at its cell
proc point_of {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    set box [[lindex [[sta::sta_to_db_port [get_ports [get_full_name $pin]]] getBPins] 0] getBBox]
  } else {
    set inst [$iterm getInst]
    set box [expr {[$inst isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Grid of free space for the wires: 2 um squares outside the partitions and
# the notch
set step [ord::microns_to_dbu 2.0]
set columns [expr {[$die xMax] / $step}]
set rows [expr {[$die yMax] / $step}]
set inner_y [expr {([$die yMin] + [$die yMax]) / 2}]
set blocked {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend blocked [$inst getBBox]
  }
}
array set free {}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set x [expr {$i * $step + $step / 2}]
    set y [expr {$j * $step + $step / 2}]
    set open [expr {!($x > $inner_x && $y > $inner_y)}]
    foreach box $blocked {
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        set open 0
        break
      }
    }
    set free($i,$j) $open
  }
}

# Find the free square nearest a point
proc nearest_free {x y} {
  global step columns rows free channels
  set i0 [expr {min($columns - 1, int($x / $step))}]
  set j0 [expr {min($rows - 1, int($y / $step))}]
  for {set reach 0} {$reach < $columns} {incr reach} {
    for {set i [expr {$i0 - $reach}]} {$i <= $i0 + $reach} {incr i} {
      for {set j [expr {$j0 - $reach}]} {$j <= $j0 + $reach} {incr j} {
        if {[info exists free($i,$j)] && $free($i,$j)} {
          return [list $i $j]
        }
      }
    }
  }
  error "no free square near ($x $y)"
}

# Walk the shortest path through free space from one point to another and
# return its squares' centres in order
proc route {from_x from_y to_x to_y} {
  global step free
  set start [nearest_free $from_x $from_y]
  set goal [nearest_free $to_x $to_y]
  array set came {}
  set came([join $start ,]) ""
  set front [list $start]
  while {[llength $front] && ![info exists came([join $goal ,])]} {
    set next {}
    foreach square $front {
      lassign $square i j
      foreach {di dj} {1 0 -1 0 0 1 0 -1} {
        set key [expr {$i + $di}],[expr {$j + $dj}]
        if {[info exists free($key)] && $free($key) && ![info exists came($key)]} {
          set came($key) "$i,$j"
          lappend next [list [expr {$i + $di}] [expr {$j + $dj}]]
        }
      }
    }
    set front $next
  }
  set path {}
  for {set key [join $goal ,]} {$key ne ""} {set key $came($key)} {
    lassign [split $key ,] i j
    lappend path [list [expr {$i * $step + $step / 2}] [expr {$j * $step + $step / 2}]]
  }
  return [lreverse $path]
}

# Channels between partitions: the gaps under 12 um between two partitions
# that face each other along 10 um or more
set channels {}
set widest [ord::microns_to_dbu 12.0]
set facing [ord::microns_to_dbu 10.0]
foreach box $blocked {
  foreach next $blocked {
    set low_x [expr {max([$box xMin], [$next xMin])}]
    set high_x [expr {min([$box xMax], [$next xMax])}]
    set low_y [expr {max([$box yMin], [$next yMin])}]
    set high_y [expr {min([$box yMax], [$next yMax])}]
    if {$high_y - $low_y >= $facing && [$next xMin] > [$box xMax] && [$next xMin] - [$box xMax] < $widest} {
      lappend channels [list [$box xMax] $low_y [$next xMin] $high_y]
    } elseif {$high_x - $low_x >= $facing && [$next yMin] > [$box yMax] && [$next yMin] - [$box yMax] < $widest} {
      lappend channels [list $low_x [$box yMax] $high_x [$next yMin]]
    }
  }
}

# Keep the stages out of the channels. The wires of a stage in a channel's
# mouth must step sideways out of it, and the two rsp stages there overflowed
# M6 in global routing where the channel between u_cmpl and u_slice2 opens
# onto the south strip.
proc in_channel {x y} {
  global channels
  foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

# Worst slow-corner setup slack of the paths into and out of some cells
proc stage_slack {cells} {
  set worst 1e9
  foreach side {-from -to} {
    set paths [find_timing_paths $side $cells -path_delay max -corner slow -group_path_count 1 -sort_by_slack]
    if {[llength $paths]} {
      set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
    }
  }
  return $worst
}

# The far partitions are those east of the inner corner. Each bus between
# one of them and the hubs or u_cmpl has one register stage in the top.
set moved 0
foreach partition [$block getInsts] {
  if {![$partition isBlock] || [[$partition getBBox] xMin] < $inner_x} {
    continue
  }
  set stages [dict create]
  set near [dict create]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    if {![regexp {^(req|cmd|rsp)_} $pin_name -> bus]} {
      continue
    }
    set pin [get_pins [$partition getName]/$pin_name]
    if {[$iterm isInputSignal]} {
      set stage [get_fanin -to $pin -flat -startpoints_only -only_cells]
    } else {
      set stage [get_fanout -from $pin -flat -endpoints_only -only_cells]
    }
    foreach cell $stage {
      if {[is_register $cell]} {
        dict set stages $bus [sta::sta_to_db_inst $cell] $cell
      }
    }
    dict lappend near $bus [point_of $pin]
  }

  # Try each bus's stage at points along the way that its wires must take
  # around the partitions, from the partition's pins to whatever lies beyond
  # the stage, and keep the point with the best slack. The logic on either
  # side decides where the wire delay is best spent.
  dict for {bus stage} $stages {
    set members [dict keys $stage]
    set far {}
    dict for {member cell} $stage {
      set inputs {}
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[lindex [split [get_full_name $pin] /] end] ni {CLK SE SI}} {
          lappend inputs $pin
        }
      }
      set beyond [concat \
        [get_fanin -to $inputs -flat -startpoints_only] \
        [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -flat -endpoints_only]]
      foreach pin $beyond {
        set iterm [sta::sta_to_db_pin $pin]
        set owner [expr {$iterm eq "NULL" ? "" : [$iterm getInst]}]
        if {$owner ni $members && $owner ne $partition} {
          lappend far [point_of $pin]
        }
      }
    }
    lassign [centre [dict get $near $bus]] near_x near_y
    lassign [centre $far] far_x far_y
    set path [route $near_x $near_y $far_x $far_y]
    set cells [dict values $stage]
    set candidates {}
    foreach fraction {0.1 0.2 0.3 0.4 0.5 0.6 0.7 0.8 0.9} {
      lassign [lindex $path [expr {int($fraction * ([llength $path] - 1))}]] x y
      if {![in_channel $x $y]} {
        lappend candidates [list $fraction $x $y]
      }
    }
    if {![llength $candidates]} {
      utl::error FLW 914 "No point outside the channels on the way of the $bus stage of [$partition getName]."
    }
    set best {}
    foreach candidate $candidates {
      lassign $candidate fraction x y
      set x [expr {int($x / $site_width) * $site_width}]
      set y [expr {int($y / $row_height) * $row_height}]
      foreach member $members {
        $member setLocation $x $y
      }
      estimate_parasitics -placement
      set slack [stage_slack $cells]
      if {![llength $best] || $slack > [lindex $best 0]} {
        set best [list $slack $x $y $fraction]
      }
    }
    lassign $best slack x y fraction
    foreach member $members {
      $member setLocation $x $y
      incr moved
    }
    puts [format "Placed the %s stage of %s (%d registers) at (%.1f %.1f), %.0f%% of the way from its pins, slack %.1f" \
      $bus [$partition getName] [llength $members] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
      [expr {100 * $fraction}] $slack]
  }
}
puts "Placed $moved transport registers"
