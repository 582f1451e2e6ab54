# Partition placement checks

source $::env(FLOW_DIR)/common/check_macros.tcl

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macros $inst
  }
}
set die [$block getDieArea]
set inner_x [expr {([$die xMin] + [$die xMax]) / 2}]
set inner_y [expr {([$die yMin] + [$die yMax]) / 2}]
set limit [ord::microns_to_dbu 12.0]
set facing [ord::microns_to_dbu 10.0]

# Keep every partition fixed, upright and out of the notch
set faults 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "Partition $name is not fixed"
    incr faults
  }
  if {[$inst getOrient] ne "R0"} {
    puts "Partition $name is placed [$inst getOrient], not R0"
    incr faults
  }
  if {[$box xMax] > $inner_x && [$box yMax] > $inner_y} {
    puts "Partition $name reaches into the notch"
    incr faults
  }
}

# Measure the channel between every two partitions that face each other
# across free space. Blocks that face each other along less than 10 um only
# touch at a corner and form no channel.
set count [llength $macros]
for {set i 0} {$i < $count} {incr i} {
  set box [[lindex $macros $i] getBBox]
  for {set j 0} {$j < $count} {incr j} {
    set next [[lindex $macros $j] getBBox]
    set overlap_y [expr {min([$box yMax], [$next yMax]) - max([$box yMin], [$next yMin])}]
    set overlap_x [expr {min([$box xMax], [$next xMax]) - max([$box xMin], [$next xMin])}]
    if {$overlap_y >= $facing && [$next xMin] >= [$box xMax]} {
      set gap [list [$box xMax] [expr {max([$box yMin], [$next yMin])}] [$next xMin] [expr {min([$box yMax], [$next yMax])}]]
      set width [expr {[$next xMin] - [$box xMax]}]
    } elseif {$overlap_x >= $facing && [$next yMin] >= [$box yMax]} {
      set gap [list [expr {max([$box xMin], [$next xMin])}] [$box yMax] [expr {min([$box xMax], [$next xMax])}] [$next yMin]]
      set width [expr {[$next yMin] - [$box yMax]}]
    } else {
      continue
    }
    lassign $gap x1 y1 x2 y2
    set between 0
    foreach other $macros {
      set third [$other getBBox]
      if {[$third xMin] < $x2 && [$third xMax] > $x1 && [$third yMin] < $y2 && [$third yMax] > $y1} {
        set between 1
      }
    }
    if {$between} {
      continue
    }
    set name "[[lindex $macros $i] getName] and [[lindex $macros $j] getName]"
    puts [format "Channel between %s: %.3f um" $name [ord::dbu_to_microns $width]]
    if {$width >= $limit} {
      puts "Channel between $name is 12 um or wider"
      incr faults
    }
  }
}

if {$faults} {
  error "$faults partition placement faults"
}
