# Placement checks

source $::env(FLOW_DIR)/common/check_place.tcl

# Keep every cell out of the notch
set block [ord::get_db_block]
set die [$block getDieArea]
set inner_x [expr {([$die xMin] + [$die xMax]) / 2}]
set inner_y [expr {([$die yMin] + [$die yMax]) / 2}]
set intruders 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] > $inner_x && [$box yMax] > $inner_y} {
    puts "Instance [$inst getName] lies in the notch"
    incr intruders
  }
}
if {$intruders} {
  error "$intruders instances lie in the notch"
}
puts "The notch holds no instance"

# Check that every scan flop of the top is stitched. A flop left unstitched
# takes its SI from its D net, which the other placement checks pass: run
# 13's first dev top lost its resize hook, and so its chains, unnoticed.
proc scan_source {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "unconnected"
  }
  foreach bterm [$net getBTerms] {
    return "port [$bterm getName]"
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      return [scan_source [$inst findITerm A]]
    }
    return "[[$driver getMTerm] getName] of $master"
  }
  return "undriven"
}
set unchained [expr {[info exists ::env(SCAN_UNCHAINED)] ? $::env(SCAN_UNCHAINED) : ""}]
set unstitched 0
set stitched 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {$unchained ne "" && [regexp $unchained [$inst getName]]} {
    continue
  }
  set source [scan_source [$inst findITerm SI]]
  if {[regexp {^(QN of SDFH|scan_out\[|port scan_in\[)} $source]} {
    incr stitched
  } else {
    if {$unstitched < 5} {
      puts "Scan flop [$inst getName] takes SI from $source"
    }
    incr unstitched
  }
}
if {$unstitched} {
  error "$unstitched scan flops are not stitched into a chain"
}
puts "Scan flops: $stitched stitched into chains"

# Connect the supplies of the buffers that placement added, then check that
# no supply pin is left open
global_connect
source $::env(FLOW_DIR)/ddp_top/check_grid.tcl

# Check the constraints against the placed netlist
puts "Checking the constraints of the placed netlist"
if {![check_setup -verbose]} {
  error "check_setup found unconstrained or unclocked logic in the placed netlist"
}
