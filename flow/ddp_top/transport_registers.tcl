# Transport registers

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set inner_x [expr {([$die xMin] + [$die xMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Find u_cmpl and the far slices, east of the inner corner
set completion ""
set far {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  if {[[$inst getMaster] getName] eq "ddp_cmpl"} {
    set completion $inst
  } elseif {[[$inst getBBox] xMin] > $inner_x} {
    lappend far $inst
  }
}
set far [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $far]

# Collect the register stage of each far slice's buses: the registers that
# drive its req_, cmd_ready and rsp_ready inputs and those that its other
# req_, cmd_ and rsp_ pins reach first, clock gates included
set stages [dict create]
foreach partition $far {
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
      set cells [get_fanin -to $pin -flat -startpoints_only -only_cells]
    } else {
      set cells [get_fanout -from $pin -flat -endpoints_only -only_cells]
    }
    foreach cell $cells {
      set inst [sta::sta_to_db_inst $cell]
      if {[is_register $cell] && ![$inst isBlock]} {
        dict set stages [$partition getName] $bus $inst $cell
      }
    }
  }
}

# Add the holding registers of each far slice: the port registers that feed
# its req_ stage through the arbiter. They take the descriptors at the west
# edge, and the long wire is left on that side, which has the input delay's
# budget, so that the arbiter and its multiplexer stay beside the stage.
foreach partition $far {
  set name [$partition getName]
  set inputs {}
  foreach cell [dict values [dict get $stages $name req]] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[lindex [split [get_full_name $pin] /] end] ni {CLK SE SI}} {
        lappend inputs $pin
      }
    }
  }
  foreach cell [get_fanin -to $inputs -flat -startpoints_only -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && [dict exists $pins_of $inst]} {
      dict set stages $name hold $inst $cell
    }
  }
}

# Add each far slice's arbiter registers: those in the fanin of its req_
# stage and of no other slice's req_ path. The context hub's registers feed
# every arbiter and stay with the hub.
set feeds [dict create]
foreach inst [$block getInsts] {
  if {![$inst isBlock] || [[$inst getMaster] getName] ne "ddp_slice"} {
    continue
  }
  set name [$inst getName]
  set targets {}
  if {[dict exists $stages $name req]} {
    foreach cell [dict values [dict get $stages $name req]] {
      lappend targets [get_pins -of_objects $cell -filter "direction == input"]
    }
  } else {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [regexp {^req_} [[$iterm getMTerm] getName]]} {
        lappend targets [get_pins $name/[[$iterm getMTerm] getName]]
      }
    }
  }
  foreach cell [get_fanin -to [concat {*}$targets] -flat -startpoints_only -only_cells] {
    set register [sta::sta_to_db_inst $cell]
    if {$register ne "NULL" && ![$register isBlock]} {
      dict set feeds $register $name $cell
    }
  }
}
dict for {register slices} $feeds {
  set name [lindex [dict keys $slices] 0]
  if {[dict size $slices] == 1 && [dict exists $stages $name req] && ![dict exists $pins_of $register] &&
      ![dict exists $stages $name req $register]} {
    dict set stages $name hold $register [dict get $slices $name]
  }
}

# Spread instances evenly over a box, on every other row, so that the logic
# on either side of the stage can stand between them
proc spread {insts x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y1 && [$box yMax] <= $y2 && [$box xMin] <= $x1 && [$box xMax] >= $x2} {
      lappend rows [list [$box yMin] [$row getOrient] [$box xMin]]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  set used {}
  for {set i 0} {$i < [llength $rows]} {incr i 2} {
    lappend used [lindex $rows $i]
  }
  set count [llength $insts]
  set per_row [expr {int(ceil(double($count) / [llength $used]))}]
  set pitch [expr {($x2 - $x1) / $per_row}]
  set widest 0
  foreach inst $insts {
    set widest [expr {max($widest, [[$inst getMaster] getWidth])}]
  }
  if {$pitch < $widest} {
    utl::error FLW 915 "[llength $insts] registers do not fit in ([ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]) to ([ord::dbu_to_microns $x2] [ord::dbu_to_microns $y2])."
  }
  set named {}
  foreach inst $insts {
    lappend named [list [$inst getName] $inst]
  }
  set index 0
  foreach inst [lmap entry [lsort -dictionary -index 0 $named] {lindex $entry 1}] {
    lassign [lindex $used [expr {$index / $per_row}]] y orient origin
    set x [expr {$x1 + ($index % $per_row) * $pitch}]
    set x [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr index
  }
}

proc um {value} {
  return [ord::microns_to_dbu $value]
}

# Put the req_ stages, the holding and arbiter registers and the rsp_
# stages of the far slices in the southeast corner of the hub region (20 x 30 um), in that
# order from the south and the farthest slice's first, so that the rsp_
# stages face the context hub
set hub_east [expr {[[$completion getBBox] xMin] - [um 2.0]}]
set hub_west [expr {$hub_east - [um 20.0]}]
set bottom [expr {[$core yMin] + [um 4.0]}]
set order {}
foreach partition [lreverse $far] {
  lappend order [list [$partition getName] req]
}
foreach partition [lreverse $far] {
  lappend order [list [$partition getName] hold]
}
foreach partition [lreverse $far] {
  lappend order [list [$partition getName] rsp]
}
set total 0
foreach entry $order {
  incr total [dict size [dict get $stages {*}$entry]]
}
set y $bottom
foreach entry $order {
  set insts [dict keys [dict get $stages {*}$entry]]
  set height [expr {[um 30.0] * [llength $insts] / $total}]
  set height [expr {(($height + 2 * $row_height - 1) / (2 * $row_height)) * 2 * $row_height}]
  spread $insts $hub_west $y $hub_east [expr {$y + $height}]
  puts [format "Fixed the %s stage of %s (%d registers) at (%.1f %.1f) to (%.1f %.1f)" [lindex $entry 1] \
    [lindex $entry 0] [llength $insts] [ord::dbu_to_microns $hub_west] [ord::dbu_to_microns $y] \
    [ord::dbu_to_microns $hub_east] [ord::dbu_to_microns [expr {$y + $height}]]]
  set y [expr {$y + $height}]
}

# Put each cmd_ stage under the u_cmpl pins that it drives, in a box 25 um
# wide between the core edge and u_cmpl
foreach partition $far {
  set stage [dict get $stages [$partition getName] cmd]
  set insts [dict keys $stage]
  set pins {}
  foreach cell [dict values $stage] {
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    foreach pin [get_fanout -from $outputs -flat -endpoints_only] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && [$iterm getInst] eq $completion} {
        lappend pins $iterm
      }
    }
  }
  if {![llength $pins]} {
    utl::error FLW 916 "The cmd stage of [$partition getName] drives no pin of [$completion getName]."
  }
  set low inf
  set high -inf
  foreach pin $pins {
    set box [$pin getBBox]
    set low [expr {min($low, [$box xMin])}]
    set high [expr {max($high, [$box xMax])}]
  }
  set centre [expr {int(($low + $high) / 2)}]
  set left [expr {$centre - [um 12.5]}]
  set right [expr {$centre + [um 12.5]}]
  spread $insts $left $bottom $right [expr {$bottom + [um 30.0]}]
  puts [format "Fixed the cmd stage of %s (%d registers) under its %d pins of %s at x %.1f to %.1f" \
    [$partition getName] [llength $insts] [llength $pins] [$completion getName] \
    [ord::dbu_to_microns $left] [ord::dbu_to_microns $right]]
}
