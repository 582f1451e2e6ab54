# Completion partition floorplan

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Cut the rows under a keep-out so that no cell, tap or endcap lands there
proc cut_rows_under {block left bottom right top} {
  set x1 [ord::microns_to_dbu $left]
  set y1 [ord::microns_to_dbu $bottom]
  set x2 [ord::microns_to_dbu $right]
  set y2 [ord::microns_to_dbu $top]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y2 || [$box yMax] <= $y1 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set width [$site getWidth]
    set orient [$row getOrient]
    set start [$box xMin]
    set end [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set sites [expr {($x1 - $start) / $width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_west $site $start $y $orient HORIZONTAL $sites $width
    }
    set east_start [expr {$start + (($x2 - $start + $width - 1) / $width) * $width}]
    set sites [expr {($end - $east_start) / $width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $sites $width
    }
  }
}

proc bus {name width} {
  set pins {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend pins "$name\[$bit\]"
  }
  return $pins
}

# Give each interface a stretch of the edge in proportion to its pins, in
# the order listed, with its bits in order
proc spread {edge start end interfaces} {
  set total 0
  foreach pins $interfaces {
    incr total [llength $pins]
  }
  set pitch [expr {($end - $start) / double($total)}]
  foreach pins $interfaces {
    set stop [expr {$start + $pitch * [llength $pins]}]
    set_io_pin_constraint -region [format "%s:%.3f-%.3f" $edge $start $stop] -pin_names $pins
    set_io_pin_constraint -group -order -pin_names $pins
    set start $stop
  }
}

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

# Find the completion queues, one for each slice in name order
set queues {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend queues [$inst getName]
  }
}
set queues [lsort -dictionary $queues]
if {[llength $queues] != 4} {
  utl::error FLW 902 "Expected 4 completion queue SRAMs, found [llength $queues]."
}
set sram_master [$db findMaster fakeram_256x64]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

# Hang two columns from the north edge, on an M4 track so that the SRAM
# pins land on tracks. The south part stays free for the pins there. Six M4
# tracks separate the two SRAMs of a column. Abutted, the lowest pin of the
# upper SRAM lies one track above the lower SRAM's M4 obstruction, and the
# router leaves a spacing violation there.
set track [microns [[[$db getTech] findLayer M4] getPitchY]]
set stack_gap [expr {6 * $track}]
set column_bottom [expr {floor(($core_top - 2 * $sram_height - $stack_gap) / $track) * $track}]
set column_top [expr {$column_bottom + 2 * $sram_height + $stack_gap}]
set upper_bottom [expr {$column_bottom + $sram_height + $stack_gap}]

# Queues of slices 0 and 1 go west, mirrored so that their pins face east.
# Queues of slices 2 and 3 go east, facing west.
set east_left [expr {$core_right - $sram_width}]
foreach name [lrange $queues 0 1] y [list $column_bottom $upper_bottom] {
  place_macro -macro_name $name -location [list $core_left $y] -orientation MY
}
foreach name [lrange $queues 2 3] y [list $column_bottom $upper_bottom] {
  place_macro -macro_name $name -location [list $east_left $y] -orientation R0
}

# Keep cells off the pin faces of both columns
set west_face [expr {$core_left + $sram_width}]
set keepout [dict get $::env(SRAM_KEEPOUTS) fakeram_256x64]
cut_rows_under $block $west_face $column_bottom [expr {$west_face + $keepout}] $column_top
cut_rows_under $block [expr {$east_left - $keepout}] $column_bottom $east_left $column_top

# u_slice1 lies to the north with its command pins at the east end of its
# south edge. Its commands enter over the east half of the span between the
# columns, next to the clock, which comes from the inner corner of the L.
spread top [expr {($west_face + $east_left) / 2}] $east_left [list \
  [concat cmd1_valid cmd1_ready [bus cmd1_data 128]] \
  clk]

# u_slice0, the hubs and the registers lie to the west, below the column
spread left $core_bottom $column_bottom [list \
  [concat rst_n scan_en test_mode [bus scan_in 8] [bus scan_out 8]] \
  [concat evt_valid [bus evt_handle 9] ecc_fix ecc_err inj_arm [bus inj_slice 2] inj_double] \
  [concat cmd0_valid cmd0_ready [bus cmd0_data 128]]]

# The top's dma_ and cpl_ pins lie to the south, and the commands of
# u_slice2 and u_slice3 arrive from the east along the south strip
spread bottom $core_left $core_right [list \
  [concat cpl_valid cpl_ready [bus cpl_data 64]] \
  [concat dma_valid dma_ready [bus dma_data 128]] \
  [concat cmd2_valid cmd2_ready [bus cmd2_data 128]] \
  [concat cmd3_valid cmd3_ready [bus cmd3_data 128]]]
