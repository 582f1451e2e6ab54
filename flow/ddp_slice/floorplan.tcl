# Slice floorplan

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

# Find the SRAMs by master: four page-table banks, three interval banks and
# the context bank
set page_banks {}
set interval_banks {}
set context_banks {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {
      lappend page_banks $name
    }
    fakeram7_128x64 {
      if {[regexp -nocase {context|ctx} $name]} {
        lappend context_banks $name
      } else {
        lappend interval_banks $name
      }
    }
  }
}
set page_banks [lsort -dictionary $page_banks]
set interval_banks [lsort -dictionary $interval_banks]
if {[llength $page_banks] != 4 || [llength $interval_banks] != 3 || [llength $context_banks] != 1} {
  utl::error FLW 901 "Expected 4 page-table, 3 interval and 1 context SRAM, found\
    [llength $page_banks], [llength $interval_banks] and [llength $context_banks]."
}
set page_master [$db findMaster fakeram_256x64]
set page_width [microns [$page_master getWidth]]
set page_height [microns [$page_master getHeight]]
set interval_master [$db findMaster fakeram7_128x64]
set interval_width [microns [$interval_master getWidth]]
set interval_height [microns [$interval_master getHeight]]

# Start both columns on an M4 track so that the SRAM pins land on tracks
set track [microns [[[$db getTech] findLayer M4] getPitchY]]
set column_bottom [expr {ceil($core_bottom / $track) * $track}]

# Leave six M4 tracks between stacked SRAMs. Abutted, the lowest pin of the
# upper SRAM lies one track above the lower SRAM's M4 obstruction, and the
# router leaves a spacing violation at every such pin.
set stack_gap [expr {6 * $track}]

# Stack the page table along the west edge, bank 0 at the south, mirrored
# so that its pins face east
set y $column_bottom
foreach name $page_banks {
  place_macro -macro_name $name -location [list $core_left $y] -orientation MY
  set y [expr {$y + $page_height + $stack_gap}]
}
set page_top [expr {$y - $stack_gap}]

# Stack the intervals and then the context along the east edge from the
# south, next to the pins, facing west
set east_left [expr {$core_right - $interval_width}]
set y $column_bottom
foreach name [concat $interval_banks $context_banks] {
  place_macro -macro_name $name -location [list $east_left $y] -orientation R0
  set y [expr {$y + $interval_height + $stack_gap}]
}
set east_top [expr {$y - $stack_gap}]

# Keep cells off the pin faces of both columns
set page_face [expr {$core_left + $page_width}]
set page_keepout [dict get $::env(SRAM_KEEPOUTS) fakeram_256x64]
cut_rows_under $block $page_face $column_bottom [expr {$page_face + $page_keepout}] $page_top
set interval_keepout [dict get $::env(SRAM_KEEPOUTS) fakeram7_128x64]
cut_rows_under $block [expr {$east_left - $interval_keepout}] $column_bottom $east_left $east_top

# Put every pin on the south edge between the columns. Requests and
# responses face the hubs to the west, commands face the completion partition.
spread bottom $page_face $east_left [list \
  [concat req_valid req_ready [bus req_data 128]] \
  [concat rsp_valid rsp_ready [bus rsp_data 64]] \
  [concat exc_valid [bus exc_code 3] ecc_fix inj_arm [bus inj_group 2] inj_double] \
  [concat clk rst_n scan_en test_mode [bus scan_in 8] [bus scan_out 8]] \
  [concat cmd_valid cmd_ready [bus cmd_data 128]]]
