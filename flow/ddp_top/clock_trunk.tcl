# Clock trunk

# ORFS sources this file inside a procedure
global site_width row_height

source $::env(FLOW_DIR)/ddp_top/legalize.tcl

# Size the tree for M5 wires. The platform's estimate of 51 ohm/um for clock
# nets is far above M5's 19, and a tree built to it carries too much
# insertion delay.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set trunk_cell BUFx16f_ASAP7_75t_L
set branch_cell [lindex $::env(CTS_BUF_LIST) 0]

proc um {value} {
  return [ord::microns_to_dbu $value]
}

# Find the partitions as the floorplan placed them
set slices {}
set completion ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    ddp_slice { lappend slices $inst }
    ddp_cmpl { set completion $inst }
  }
}
set named {}
foreach inst $slices {
  lappend named [list [$inst getName] $inst]
}
set slices [lmap entry [lsort -dictionary -index 0 $named] {lindex $entry 1}]
lassign $slices slice0 slice1 slice2 slice3
foreach name {slice0 slice1 slice2 slice3 completion} {
  set box [[set $name] getBBox]
  set ${name}_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign $completion_box cmpl_left cmpl_bottom cmpl_right cmpl_top
lassign $slice0_box slice0_left slice0_bottom slice0_right slice0_top
lassign $slice1_box slice1_left - slice1_right -
lassign $slice2_box slice2_left slice2_bottom slice2_right -
lassign $slice3_box slice3_left - - -

# Create a buffer at a point and a net on its output, with its input on a
# given net. The buffer keeps the netlist's source type, because the builder
# skips a net whose driver is one of its buffers marked as its own (CTS-0105)
# and had left every region's branch a single flat net.
proc clock_buffer {name master x y input} {
  global site_width row_height
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x / $site_width) * $site_width}] [expr {int($y / $row_height) * $row_height}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Split each clock gate with more flops than one small tree takes into a
# gate for each cluster of flops, every copy with the same enable, scan
# enable and clock. Behind one gate the builder grew three or four levels,
# which put the gate's clock pin up to 190 ps ahead of its flops and made its
# enable check fail by up to 103 ps.
proc split_sinks {sinks parts span} {
  set xs {}
  set ys {}
  set points {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] - x y
    lappend xs $x
    lappend ys $y
    lappend points [list $iterm $x $y]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$parts <= 1 && ([llength $sinks] == 1 || max($width, $height) <= $span)} {
    return [list $sinks]
  }
  set parts [expr {max($parts, 2)}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set first [expr {$parts / 2}]
  set cut [expr {int(round([llength $sorted] * double($first) / $parts))}]
  set low [lmap point [lrange $sorted 0 [expr {$cut - 1}]] {lindex $point 0}]
  set high [lmap point [lrange $sorted $cut end] {lindex $point 0}]
  return [concat [split_sinks $low $first $span] [split_sinks $high [expr {$parts - $first}] $span]]
}

proc centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] - px py
    incr x $px
    incr y $py
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

set cluster_size $::env(CLOCK_COLLAPSE_SINKS)
# A cluster wider than this is halved again, so that a few flops placed
# away from their bank get a gate of their own. Split by count alone, the
# overflow bank of u_ingress1 left one cluster spanning 64 x 74 um, and its
# flops ended 30 to 57 ps after the rest.
set cluster_span [ord::microns_to_dbu 20.0]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set added 0
set split 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] <= $cluster_size} {
    continue
  }
  set parts [expr {([llength $sinks] + $cluster_size - 1) / $cluster_size}]
  set clusters [split_sinks $sinks $parts $cluster_span]

  # Keep the first cluster on the gate itself and move the gate to it
  lassign [centre [lindex $clusters 0]] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set index 0
  foreach cluster [lrange $clusters 1 end] {
    incr index
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split$index"]
    lassign [centre $cluster] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    foreach pin {CLK ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$copy findITerm $pin] connect $net
      }
    }
    set output [odb::dbNet_create $block "[$gated getName]_split$index"]
    $output setSigType CLOCK
    [$copy findITerm GCLK] connect $output
    foreach iterm $cluster {
      $iterm disconnect
      $iterm connect $output
    }
    incr added
  }
  incr split
}
puts "Clock gates: $split split by clusters of at most $cluster_size flops, $added gates added"

# Give the clock gates the clock buffers' threshold voltage. The RVT gate
# slows from the fast to the slow corner more than the LVT buffers do, and
# with the tree balanced at the slow corner the gated flops of the hub stood
# 341 ps at the fast corner against 380 ps for its free flops.
regexp {_ASAP7_75t_[A-Z]+$} $branch_cell tree_vt
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^(ICGx[0-9a-zA-Z]+)_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] -> size]} {
    continue
  }
  set master [[ord::get_db] findMaster $size$tree_vt]
  if {$master ne "NULL" && $master ne [$inst getMaster]} {
    $inst swapMaster $master
    incr swapped
  }
}
puts "Clock gates: $swapped given the clock buffers' threshold voltage"

# Take every sink off the port's net, then lay the trunk from the inner
# corner: west along the channel over u_cmpl to the hub region, north from
# the channel junction west of u_cmpl up the channel between u_slice0 and
# u_slice1 to the north band, and south down the channel beside u_cmpl to
# the strip. Each buffer stands in a pocket of a channel or where the trunk
# enters a region.
set port_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$port_net getITerms] {
  lappend sinks $iterm
  $iterm disconnect
}
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set corner_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set channel_y [expr {($cmpl_top + $slice0_bottom) / 2}]
set root [clock_buffer clock_root $trunk_cell $corner_x $channel_y $port_net]
set west [clock_buffer clock_west $trunk_cell [expr {($slice1_left + $slice1_right) / 2}] $channel_y $root]
set hub [clock_buffer clock_hub $trunk_cell [expr {$cmpl_left - [um 4.0]}] [expr {$slice0_bottom - [um 3.0]}] $west]
# Feed the north band from clock_west, one stage before the hub. Taken
# after clock_hub, the band's branches started 208 ps after clk against the
# hub's 105 ps, and its gated flops ended after every other branch.
set north [clock_buffer clock_north $trunk_cell [expr {($slice0_right + $slice1_left) / 2}] \
  [expr {($slice0_bottom + $slice0_top) / 2}] $west]
set band [clock_buffer clock_band $trunk_cell [expr {($slice0_right + $slice1_left) / 2}] \
  [expr {$slice0_top + [um 3.0]}] $north]
set south [clock_buffer clock_south $trunk_cell [expr {($cmpl_right + $slice2_left) / 2}] \
  [expr {($cmpl_bottom + $cmpl_top) / 2}] $root]
set strip [clock_buffer clock_strip $trunk_cell [expr {($cmpl_right + $slice2_left) / 2}] \
  [expr {$slice2_bottom - [um 3.0]}] $south]
set east [clock_buffer clock_east $trunk_cell [expr {($slice2_right + $slice3_left) / 2}] \
  [expr {$slice2_bottom - [um 3.0]}] $strip]
puts "Clock trunk: 8 buffers from the inner corner to the hub region, the north band and the strip"

# Give each partition a branch of its own, one buffer beside its clock pin
# or at the nearest open point of the trunk, so that the tree can advance
# it by its view's insertion delay
foreach {partition tap x y} [list \
    $slice0 $hub [expr {[lindex [[$slice0 findITerm clk] getAvgXY] 1]}] [expr {$slice0_bottom - [um 2.0]}] \
    $slice1 $west [expr {($slice1_left + $slice1_right) / 2}] $channel_y \
    $completion $root $corner_x $channel_y \
    $slice2 $strip [expr {[lindex [[$slice2 findITerm clk] getAvgXY] 1]}] [expr {$slice2_bottom - [um 2.0]}] \
    $slice3 $east [expr {[lindex [[$slice3 findITerm clk] getAvgXY] 1]}] [expr {$slice2_bottom - [um 2.0]}]] {
  set net [clock_buffer branch_[$partition getName] $branch_cell $x $y $tap]
  [$partition findITerm clk] connect $net
}

# Give each region of the top's own registers two branches, one for its
# clock gates and one for its other flops, so that the flops can later be
# delayed by the gated trees' delay: the hub region west of u_cmpl, the
# north band above the slices, and the strip with the region under u_cmpl.
# A sink in a channel pocket joins the region whose branch is nearest.
set places [dict create \
  hub [list [expr {$cmpl_left - [um 4.0]}] [expr {$slice0_bottom - [um 5.0]}] $hub] \
  band [list [expr {($slice0_right + $slice1_left) / 2}] [expr {$slice0_top + [um 5.0]}] $band] \
  strip [list [expr {($cmpl_right + $slice2_left) / 2}] [expr {$slice2_bottom - [um 5.0]}] $strip]]
dict for {region place} $places {
  lassign $place x y tap
  dict set nets $region gates [clock_buffer branch_${region}_gates $branch_cell $x $y $tap]
  dict set nets $region flops [clock_buffer branch_${region}_flops $branch_cell $x [expr {$y - [um 1.0]}] $tap]
}
set counts [dict create]
foreach iterm $sinks {
  lassign [$iterm getAvgXY] - x y
  if {[[$iterm getInst] isBlock]} {
    continue
  }
  if {$y >= $slice0_top} {
    set region band
  } elseif {$x < $cmpl_left && $y < $slice0_bottom} {
    set region hub
  } elseif {$y < $cmpl_bottom} {
    set region strip
  } else {
    set nearest inf
    dict for {candidate place} $places {
      lassign $place px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set region $candidate
      }
    }
  }
  set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gates" : "flops"}]
  $iterm connect [dict get $nets $region $kind]
  dict incr counts "$region $kind"
}
dict for {branch count} $counts {
  puts "Clock branch [join $branch _]: $count sinks"
}

# Legalize the trunk and the branches now and fix them. Left to the
# legalization after the tree, the hub's branch buffer moved 140 um into
# the strip.
detailed_placement
set fixed 0
foreach inst [$block getInsts] {
  if {[regexp {^(clock|branch)_} [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
puts "Clock trunk: $fixed buffers legalized and fixed"

# Hand the tree builder the regions' branch nets, the gated nets below them
# and pclk's nets, so that it builds their trees and leaves the trunk and
# the partitions' branches as they are. The flow reads CTS_ARGS after this
# hook.
set clock_nets [list [[[$block findBTerm pclk] getNet] getName]]
dict for {region kinds} $nets {
  dict for {kind net} $kinds {
    lappend clock_nets [$net getName]
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [join $clock_nets " "]]
puts "Clock tree: [llength $clock_nets] nets for the tree builder"
