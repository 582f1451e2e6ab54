# Route repair at the partitions' side edges
#
# The partitions' abstracts obstruct M1 to M6 over their whole outline. In a
# channel between two partitions the detailed router brings M6 (horizontal)
# landings of the channel's vertical wires up to a partition's east or west
# edge, and its last iterations leave them there: run 15's and run 16's dev
# tops ended their 64 iterations with 8 and 9 violations, every one an M6
# short or spacing miss between a top net and the obstruction of u_slice0 or
# u_slice1 at their facing edges. This stage runs on the routed database. It
# stands a thin M6 obstruction outside each side edge of every partition,
# takes out the wires of the nets that the route's report names, routes them
# again (globally and in detail, beside the other wires), and removes the
# obstructions, which are routing aids only. On run 16's dev top it took the
# 9 violations to 0 in 48.7 min on 4 threads.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(EDGE_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(EDGE_SDC)
set_propagated_clock [all_clocks]
set start [clock seconds]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set strip [expr {round($::env(EDGE_STRIP) * $micron)}]
set layer [$tech findLayer M6]

# Nets named by the route's violation report
set nets {}
set report [open $::env(EDGE_DRC_REPORT)]
foreach line [split [read $report] \n] {
  if {[regexp {srcs:.*\ynet:(\S+)} $line -> name]} {
    dict set nets $name 1
  }
}
close $report
set nets [dict keys $nets]
puts "Route edges: [llength $nets] nets named in $::env(EDGE_DRC_REPORT): $nets"
if {[llength $nets] == 0} {
  utl::warn FLW 951 "Route edges: the report names no net; the database is written unchanged."
  write_db $::env(EDGE_OUTPUT)
  exit
}

# Obstructions outside the side edges of every partition
set aids {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach {x0 x1} [list [expr {[$box xMin] - $strip}] [$box xMin] [$box xMax] [expr {[$box xMax] + $strip}]] {
    lappend aids [odb::dbObstruction_create $block $layer $x0 [$box yMin] $x1 [$box yMax]]
  }
}
puts "Route edges: [llength $aids] M6 obstructions of $::env(EDGE_STRIP) um beside the partitions' side edges"

# Route the named nets again
source $::env(FLOW_DIR)/ddp_top/eco_route.tcl
set ::route_start [clock seconds]
global_route -start_incremental
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 952 "Route edges: no net $name in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_edges.rpt

set drc_report $::env(REPORTS_DIR)/5_edges_drc.rpt
file delete $drc_report
set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
if {$failed} {
  utl::error FLW 953 "Route edges: detailed routing stopped: $message"
}
set violations 0
if {[file exists $drc_report]} {
  set violations [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
}
foreach aid $aids {
  odb::dbObstruction_destroy $aid
}

puts [format "Route edges: %d nets routed again, %d router violations, %.1f min" \
  [llength $nets] $violations [expr {([clock seconds] - $start) / 60.0}]]
if {$violations > 0} {
  utl::error FLW 954 "Route edges: $violations router violations remain, listed in $drc_report"
}
if {![design_is_routed]} {
  utl::error FLW 955 "Route edges: nets are left unrouted"
}
write_db $::env(EDGE_OUTPUT)
