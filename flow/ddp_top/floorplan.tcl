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

# Channels between partitions stay under the specification's 12 um. The
# one over u_cmpl is 11.5 um, because it carries u_slice1's nets to the hub
# and the top's nets to u_cmpl's north pins.
set channel 10.0
set cmpl_channel 11.5
set strip 40.0
set north_band 40.0

# Put u_slice0 and u_slice1 in the northwest quarter under the north band,
# centred across the quarter, and u_cmpl under u_slice1 with its east edge
# under u_slice1's at the inner corner
set margin [expr {($inner_x - 2 * $slice_width - $channel) / 2}]
set top_y [expr {$die_height - $north_band - $slice_height}]
set slice1_x [expr {$inner_x - $margin - $slice_width}]
set slice0_x [expr {$slice1_x - $channel - $slice_width}]
lassign [place_at $slice0 $slice0_x $top_y] - - slice0_right -
lassign [place_at $slice1 $slice1_x $top_y] slice1_left slice1_bottom slice1_right -
set cmpl_x [expr {$slice1_right - $cmpl_width}]
set cmpl_y [expr {$slice1_bottom - $cmpl_channel - $cmpl_height}]
lassign [place_at $completion $cmpl_x $cmpl_y] cmpl_left cmpl_bottom cmpl_right cmpl_top
if {$cmpl_bottom < $strip} {
  utl::error FLW 910 "u_cmpl reaches into the south strip."
}

# Put u_slice2 and u_slice3 on the strip east of u_cmpl, under the notch
# and its core edge
lassign [place_at $slice2 [expr {$cmpl_right + $channel}] $strip] - - slice2_right slice2_top
lassign [place_at $slice3 [expr {$slice2_right + $channel}] $strip] - - slice3_right -
set notch_core [expr {$inner_y - [ord::dbu_to_microns [$core yMin]]}]
if {$slice2_top > $notch_core || $slice3_right > $core_right} {
  utl::error FLW 912 "The southeast partitions do not fit under the notch."
}

# Keep the top's cells out of the channels and out of the slivers between a
# partition and the core edge, which leaves them in the band, the hub
# region, the strip and under u_cmpl. A pocket of 6 um stays open in the
# middle of each channel for the clock trunk's repeaters and the buffers of
# the wires through it, and the squares where channels meet stay open too.
set pocket 6.0
set widest 12.0
set core_left [ord::dbu_to_microns [$core xMin]]
set partitions {}
foreach name [concat $slices $completion] {
  set box [[$block findInst $name] getBBox]
  set edges {}
  foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    lappend edges [ord::dbu_to_microns $edge]
  }
  lappend partitions $edges
}

proc block_rows {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  odb::dbBlockage_create $block [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
  puts [format "Blocked (%.2f %.2f) to (%.2f %.2f)" $x1 $y1 $x2 $y2]
}

foreach box $partitions {
  lassign $box left bottom right top
  foreach next $partitions {
    lassign $next next_left next_bottom next_right next_top
    set low_y [expr {max($bottom, $next_bottom)}]
    set high_y [expr {min($top, $next_top)}]
    set low_x [expr {max($left, $next_left)}]
    set high_x [expr {min($right, $next_right)}]
    if {$next_left > $right && $next_left - $right < $widest && $high_y - $low_y >= 10.0} {
      set middle [expr {($low_y + $high_y) / 2}]
      block_rows $right $low_y $next_left [expr {$middle - $pocket / 2}]
      block_rows $right [expr {$middle + $pocket / 2}] $next_left $high_y
    } elseif {$next_bottom > $top && $next_bottom - $top < $widest && $high_x - $low_x >= 10.0} {
      set middle [expr {($low_x + $high_x) / 2}]
      block_rows $low_x $top [expr {$middle - $pocket / 2}] $next_bottom
      block_rows [expr {$middle + $pocket / 2}] $top $high_x $next_bottom
    }
  }

  # Slivers on the west and east, where the core edge steps in at the notch
  set edge_right [expr {$top > $inner_y ? $inner_x - ($die_width - $core_right) : $core_right}]
  if {$left - $core_left < $widest} {
    block_rows $core_left $bottom $left $top
  }
  if {$edge_right - $right < $widest} {
    block_rows $right $bottom $edge_right $top
  }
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

# North edge: APB, the clocks and resets, then the context port, all above
# u_slice0, whose wires run on M7 over it down into the hub region
set ctx_req [concat ctx_req_valid ctx_req_ready [bus ctx_req_data 128]]
set ctx_rsp [concat ctx_rsp_valid ctx_rsp_ready [bus ctx_rsp_data 128]]
set apb [concat apb_psel apb_penable apb_pwrite [bus apb_paddr 12] [bus apb_pwdata 32] \
  [bus apb_prdata 32] apb_pready apb_pslverr]
set apb_x 3.0
set resets_x [expr {$apb_x + [llength $apb] * $pin_pitch + 1.0}]
set ctx_req_x [expr {$resets_x + 3 * $pin_pitch + 1.0}]
set ctx_rsp_x [expr {$ctx_req_x + [llength $ctx_req] * $pin_pitch + 1.0}]
place_group $apb north $apb_x
place_group {pclk presetn rst_n} north $resets_x
place_group $ctx_req north $ctx_req_x
place_group $ctx_rsp north $ctx_rsp_x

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
