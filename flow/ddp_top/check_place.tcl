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

# Connect the supplies of the buffers that placement added, then check that
# no supply pin is left open
global_connect
source $::env(FLOW_DIR)/ddp_top/check_grid.tcl

# Check the constraints against the placed netlist
puts "Checking the constraints of the placed netlist"
if {![check_setup -verbose]} {
  error "check_setup found unconstrained or unclocked logic in the placed netlist"
}
