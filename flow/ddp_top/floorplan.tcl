# Partitions and pins

# ORFS sources this file inside a procedure
global die_height inner_y pin_length pin_pitch

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set core_right [ord::dbu_to_microns [$core xMax]]

# The notch takes the northeast quarter of the outline
set inner_x [expr {$die_width / 2}]
set inner_y [expr {$die_height / 2}]

# Find the partitions by master
set slices {}
set completion {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    ddp_slice { lappend slices [$inst getName] }
    ddp_cmpl { lappend completion [$inst getName] }
  }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 4 || [llength $completion] != 1} {
  utl::error FLW 911 "Expected four ddp_slice and one ddp_cmpl, found [llength $slices] and [llength $completion]."
}
lassign $slices slice0 slice1 slice2 slice3

proc size_of {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
lassign [size_of $slice0] slice_width slice_height
lassign [size_of $completion] cmpl_width cmpl_height

# place_macro moves each block onto the routing tracks, so read back where it
# landed before the next one is set against it
proc place_at {name x y} {
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set placed {}
  foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    lappend placed [ord::dbu_to_microns $edge]
  }
  puts [format "Placed %-10s at (%.3f %.3f) to (%.3f %.3f)" $name {*}$placed]
  return $placed
}

# Channels between partitions stay under the specification's 12 um
set channel 10.0
set north_band 40.0

# Put u_slice0 and u_slice1 in the northwest quarter under the north band,
# centred across the quarter
set margin [expr {($inner_x - 2 * $slice_width - $channel) / 2}]
set top_y [expr {$die_height - $north_band - $slice_height}]
set slice1_x [expr {$inner_x - $margin - $slice_width}]
set slice0_x [expr {$slice1_x - $channel - $slice_width}]
lassign [place_at $slice0 $slice0_x $top_y] - - slice0_right -
lassign [place_at $slice1 $slice1_x $top_y] slice1_left slice1_bottom slice1_right -

# Put u_cmpl directly under u_slice1, its east edge under u_slice1's at the
# inner corner
set cmpl_x [expr {$slice1_right - $cmpl_width}]
set cmpl_y [expr {$slice1_bottom - $channel - $cmpl_height}]
lassign [place_at $completion $cmpl_x $cmpl_y] cmpl_left cmpl_bottom cmpl_right cmpl_top

# Put u_slice2 and u_slice3 in the southeast quarter against the notch, which
# leaves the south strip under them for their nets
set bottom_y [expr {$inner_y - $slice_height}]
lassign [place_at $slice2 [expr {$cmpl_right + $channel}] $bottom_y] - - slice2_right slice2_top
lassign [place_at $slice3 [expr {$slice2_right + $channel}] $bottom_y] - - slice3_right -
if {$slice2_top > $inner_y || $slice3_right > $core_right} {
  utl::error FLW 912 "The southeast partitions do not fit under the notch."
}

# Pins
set pin_length 0.4
set pin_pitch 0.24

proc bus {name width} {
  set pins {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend pins "$name\[$bit\]"
  }
  return $pins
}

# Put a pin on the track of its layer nearest a point along its edge, just
# inside the outline
proc place_on_edge {pin edge along} {
  global die_height inner_y pin_length
  set block [ord::get_db_block]
  set layer [expr {$edge eq "west" ? "M4" : "M5"}]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge eq "west"} {
    lassign [$grid getGridPatternY 0] origin - step
  } else {
    lassign [$grid getGridPatternX 0] origin - step
  }
  set track [expr {round(([ord::microns_to_dbu $along] - $origin) / double($step))}]
  set along [ord::dbu_to_microns [expr {$origin + $track * $step}]]
  set half [expr {$pin_length / 2}]
  switch $edge {
    west { set location [list $half $along]; set size [list $pin_length 0.024] }
    north { set location [list $along [expr {$die_height - $half}]]; set size [list 0.024 $pin_length] }
    south { set location [list $along $half]; set size [list 0.024 $pin_length] }
    notch { set location [list $along [expr {$inner_y - $half}]]; set size [list 0.024 $pin_length] }
  }
  place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
}

# Put a group of pins in order from a start point, west pins running south
# and the others running east
proc place_group {pins edge start} {
  global pin_pitch
  set along $start
  foreach pin $pins {
    place_on_edge $pin $edge $along
    set along [expr {$edge eq "west" ? $along - $pin_pitch : $along + $pin_pitch}]
  }
  puts [format "Placed %3d pins on the %s edge from %.1f to %.1f" [llength $pins] $edge $start $along]
}

# North edge: the context port either side of the channel between u_slice0
# and u_slice1, which its registered wires take to the hub, then the clocks,
# resets and APB to the west
set channel_x [expr {($slice0_right + $slice1_left) / 2}]
set ctx_req [concat ctx_req_valid ctx_req_ready [bus ctx_req_data 128]]
set ctx_rsp [concat ctx_rsp_valid ctx_rsp_ready [bus ctx_rsp_data 128]]
set apb [concat apb_psel apb_penable apb_pwrite [bus apb_paddr 12] [bus apb_pwdata 32] \
  [bus apb_prdata 32] apb_pready apb_pslverr]
set ctx_req_x [expr {$channel_x - 2.0 - [llength $ctx_req] * $pin_pitch}]
set resets_x [expr {$ctx_req_x - 3.0 - 3 * $pin_pitch}]
place_group $ctx_req north $ctx_req_x
place_group $ctx_rsp north [expr {$channel_x + 2.0}]
place_group {pclk presetn rst_n} north $resets_x
place_group $apb north [expr {$resets_x - 3.0 - [llength $apb] * $pin_pitch}]

# West edge: descriptors facing the ingress hub, between the south strip and
# u_slice0, then the scan ports
set hub_y [expr {($cmpl_bottom + $slice1_bottom) / 2}]
place_group [concat dsc0_valid dsc0_ready [bus dsc0_data 128]] west [expr {$hub_y + 33.0}]
place_group [concat dsc1_valid dsc1_ready [bus dsc1_data 128]] west [expr {$hub_y - 2.0}]
place_group [concat scan_en test_mode [bus scan_in 16] [bus scan_out 16]] west [expr {$hub_y - 37.0}]

# South edge: each placement command and completion pin straight under the
# u_cmpl pin that drives it
set count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(dma|cpl)_} $name]} {
    continue
  }
  set box [[$block findITerm "$completion/$name"] getBBox]
  place_on_edge $name south [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  incr count
}
puts "Placed $count pins on the south edge under $completion"

# Clock at the inner corner, on the notch's south wall, so that it enters the
# channel between u_cmpl and u_slice2 nearest the middle of the partitions
place_on_edge clk notch [expr {$inner_x + 2.0}]
