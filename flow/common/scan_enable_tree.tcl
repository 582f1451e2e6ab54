# Scan enable tree

# The placement repair leaves scan_en as a few long buffered nets. Their
# extracted slew reached 388 ps at 105 flops a buffer in the completion
# tables (limit 320 ps), so the tree is built here by location instead: every
# enable pin hangs on a leaf buffer of its own tile, and each level above
# gathers the buffers of tiles four times as wide, up to the port's buffer.
# Detailed placement legalizes the new buffers.

proc scan_enable_sinks {net} {
  set buffers {}
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $buffers $sinks]
}

# Find the port's buffer, the root of the tree
set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]
set root ""
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
    set root $inst
  }
}
if {$root eq "" || [llength [$port_net getITerms]] != 1} {
  utl::error FLW 931 "scan_en does not enter through one port buffer."
}
set root_net [[$root findITerm Y] getNet]

# Take the repair's buffers out and collect every enable pin
lassign [scan_enable_sinks $root_net] buffers sinks
foreach buffer $buffers {
  set output [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}
foreach sink $sinks {
  $sink disconnect
}
puts "Removed [llength $buffers] repair buffers from scan_en, which reaches [llength $sinks] pins"

# Build each level from the one below
set leaf_fanout $::env(SCAN_ENABLE_FANOUT)
set tile [expr {$::env(SCAN_ENABLE_TILE) * [$block getDbUnitsPerMicron]}]
set masters [list [[ord::get_db] findMaster $::env(SCAN_ENABLE_LEAF)] [[ord::get_db] findMaster $::env(SCAN_ENABLE_BUFFER)]]
set loads {}
foreach sink $sinks {
  lassign [$sink getAvgXY] - x y
  lappend loads [list $sink $x $y]
}
set level 0
set created 0
while {[llength $loads] > $leaf_fanout} {
  set master [lindex $masters [expr {$level > 0}]]
  set tiles [dict create]
  foreach load $loads {
    lassign $load - x y
    dict lappend tiles [list [expr {$x / $tile}] [expr {$y / $tile}]] $load
  }
  set next {}
  dict for {key members} $tiles {
    set members [lsort -integer -index 1 $members]
    for {set first 0} {$first < [llength $members]} {incr first $leaf_fanout} {
      set group [lrange $members $first [expr {$first + $leaf_fanout - 1}]]
      # An instance and a net of one name break the written netlist
      set buffer [odb::dbInst_create $block $master "scan_enable_buffer_${level}_$created"]
      set net [odb::dbNet_create $block "scan_enable_${level}_$created"]
      [$buffer findITerm Y] connect $net
      set sum_x 0
      set sum_y 0
      foreach member $group {
        lassign $member pin x y
        $pin connect $net
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      incr created
    }
  }
  puts "Scan enable level $level: [llength $next] buffers of [$master getName] for [llength $loads] loads"
  set loads $next
  set tile [expr {$tile * 4}]
  incr level
}
foreach load $loads {
  [lindex $load 0] connect $root_net
}
puts "Scan enable tree: $created buffers in $level levels, [llength $loads] on the port's buffer"
