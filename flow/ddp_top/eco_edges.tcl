# Edge pass of the top's timing and slew ECO
#
# eco_fix.tcl writes its routed database (6_eco_routed.odb) and its router's
# report (6_eco_drc.rpt) whatever the count. A violation that it leaves
# against a partition's edge is mended here: the named net loses its wires
# and is routed again beside a 0.2 um obstruction on the violation's layer,
# outside that edge, over the span of the net's cells along the edge and 3
# um past the violation. The obstructions are routing aids only and go
# again after the route. In run 20, the ECO's route left one such
# violation (net9755 on M2 beside u_slice0's east edge) after its M6 strip
# had cleared net14609. With no violation in the report, the ECO's database
# is written out as it is.

source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)
set start [clock seconds]
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_eco_routed.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set drc_report $::env(REPORTS_DIR)/6_eco_drc.rpt
if {![file exists $drc_report]} {
  utl::error FLW 951 "The ECO's router report $drc_report is missing."
}
set handle [open $drc_report]
set text [read $handle]
close $handle
set found [regexp -all -line {^\s*violation type:} $text]

set aids {}
set nets {}
set strip [ord::microns_to_dbu 0.2]
set reach [ord::microns_to_dbu 3.0]
foreach {- srcs x1 y1 x2 y2 metal} [regexp -all -inline \
    {srcs: ([^\n]*)\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} $text] {
  if {![regexp {inst:(\S+)} $srcs -> name] || ![regexp {net:(\S+)} $srcs -> net_name]} {
    utl::error FLW 952 "A violation of the ECO's route is not between a net and a partition: $srcs"
  }
  set inst [$block findInst $name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock] || $net eq "NULL"} {
    utl::error FLW 953 "A violation of the ECO's route is not between a net and a partition: $srcs"
  }
  set layer [$tech findLayer $metal]
  set box [$inst getBBox]
  set x [ord::microns_to_dbu [expr {($x1 + $x2) / 2.0}]]
  set y [ord::microns_to_dbu [expr {($y1 + $y2) / 2.0}]]
  # The nearest edge of the partition, and the net's span along it
  set edges [list \
    west [expr {abs($x - [$box xMin])}] east [expr {abs($x - [$box xMax])}] \
    south [expr {abs($y - [$box yMin])}] north [expr {abs($y - [$box yMax])}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $edges] 0]
  if {$edge in {west east}} {
    set low [expr {$y - $reach}]
    set high [expr {$y + $reach}]
  } else {
    set low [expr {$x - $reach}]
    set high [expr {$x + $reach}]
  }
  foreach iterm [$net getITerms] {
    set cell [[$iterm getInst] getBBox]
    if {$edge in {west east}} {
      set low [expr {min($low, [$cell yMin])}]
      set high [expr {max($high, [$cell yMax])}]
    } else {
      set low [expr {min($low, [$cell xMin])}]
      set high [expr {max($high, [$cell xMax])}]
    }
  }
  switch $edge {
    west {
      set rect [list [expr {[$box xMin] - $strip}] [expr {max($low, [$box yMin])}] [$box xMin] [expr {min($high, [$box yMax])}]]
    }
    east {
      set rect [list [$box xMax] [expr {max($low, [$box yMin])}] [expr {[$box xMax] + $strip}] [expr {min($high, [$box yMax])}]]
    }
    south {
      set rect [list [expr {max($low, [$box xMin])}] [expr {[$box yMin] - $strip}] [expr {min($high, [$box xMax])}] [$box yMin]]
    }
    north {
      set rect [list [expr {max($low, [$box xMin])}] [$box yMax] [expr {min($high, [$box xMax])}] [expr {[$box yMax] + $strip}]]
    }
  }
  puts "ECO edges: $metal strip beside the $edge edge of $name, [lmap v $rect {ord::dbu_to_microns $v}] um, for $net_name"
  lappend aids [odb::dbObstruction_create $block $layer {*}$rect]
  lappend nets $net_name
}
set nets [lsort -unique $nets]

set violations 0
if {[llength $nets]} {
  remove_fillers
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_edges.rpt
  set drc_report $::env(REPORTS_DIR)/6_eco_edges_drc.rpt
  file delete $drc_report
  if {[catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1} message]} {
    utl::error FLW 954 "Detailed routing of the edge pass stopped: $message"
  }
  if {[file exists $drc_report]} {
    set violations [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
  }
  foreach aid $aids {
    odb::dbObstruction_destroy $aid
  }
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}

set summary [open $::env(REPORTS_DIR)/6_eco.rpt a]
puts $summary "Edge pass          $found violations in, [llength $nets] nets rerouted, $violations violations out"
puts $summary [format "Edge pass time     %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
close $summary
puts [exec cat $::env(REPORTS_DIR)/6_eco.rpt]
if {$violations > 0} {
  utl::error FLW 955 "The ECO's edge pass leaves $violations violations, listed in $drc_report."
}
if {![design_is_routed]} {
  utl::error FLW 956 "The ECO's edge pass left nets unrouted."
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
