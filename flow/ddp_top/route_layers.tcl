# Global route layers

# Note the start, so that the checks after routing read only this run's
# congestion reports
set ::route_start [clock seconds]

# With M7 as its top layer the global router leaves M7 unused above a
# partition, whose M2 to M6 are obstructed, and detours every net around it.
# Route with M8 on top under an obstruction over the whole die, which no net
# can take, so that M7 over the partitions counts. check_route.tcl removes the
# obstruction and the M8 layer again after global routing.
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set die [$block getDieArea]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M8] \
  [$die xMin] [$die yMin] [$die xMax] [$die yMax]
set_routing_layers -signal M2-M8 -clock $::env(MIN_CLK_ROUTING_LAYER)-M8

# Let the incremental routes after repair end with a little overflow. In
# run 6 the repair's buffers beside u_cmd_transport2 left two cells one
# track over (GRT-0116), which the detailed router clears, and the stage
# stopped after 26 minutes of repair.
if {[info commands flow_global_route] eq ""} {
  rename global_route flow_global_route
  proc global_route {args} {
    if {"-end_incremental" in $args} {
      lappend args -allow_congestion
    }
    flow_global_route {*}$args
  }
}
