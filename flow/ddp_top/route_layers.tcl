# Global route layers

source $::env(FLOW_DIR)/ddp_top/legalize.tcl
source $::env(FLOW_DIR)/ddp_top/wire_length.tcl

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

# The two channels between u_cmpl, u_slice2 and u_slice3 open on the south
# strip, where the transport registers stand and the slices' south pins are
# reached. The first global route of the run-6 top ended there after 30
# iterations, 1 or 2 tracks over on 20 to 27 in the vertical direction at
# y 39 to 41. Reserve 15% of M3 to M7 for the detailed router in place of
# the platform's 25%, which gives those gcells about three tracks more; the
# top uses 13% of its tracks overall. (A region adjustment takes resources
# away in addition to the layer's, and made the overflow there worse.)
set_global_routing_layer_adjustment M3-M7 0.15

# Let every global route end with a little overflow, and leave it to the
# detailed router; check_route.tcl stops the stage beyond ten congested
# cells. In run 6 the repair's buffers beside u_cmd_transport2 left two cells
# one track over (GRT-0116) after 26 minutes of repair, and in a trial
# without the slew limit at placement the first route ended its 50
# iterations with one net, far_req_data3[106], one track over in the two
# cells at its pin on u_slice3's west edge.
if {[info commands flow_global_route] eq ""} {
  rename global_route flow_global_route
  proc global_route {args} {
    lappend args -allow_congestion
    flow_global_route {*}$args
  }
}

