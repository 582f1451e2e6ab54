# Outline

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set inner_x [expr {$die_width / 2}]
set inner_y [expr {$die_height / 2}]

# Check that the rows follow the L
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > [ord::microns_to_dbu $inner_x] && [$box yMin] >= [ord::microns_to_dbu $inner_y]} {
    utl::error FLW 921 "Row [$row getName] reaches into the notch."
  }
}

# Keep the notch empty
# Rows already stop at the outline. The blockages also keep the placer's
# spreading, the global router and the power grid out of the notch, because
# all three work on the bounding box.
set notch [list [ord::microns_to_dbu $inner_x] [ord::microns_to_dbu $inner_y] [$die xMax] [$die yMax]]
odb::dbBlockage_create $block {*}$notch
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch
  }
}
puts "Notch from ($inner_x $inner_y) to ($die_width $die_height) blocked on every routing layer"
