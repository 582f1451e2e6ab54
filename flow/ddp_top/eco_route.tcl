# Routing layers of the top's timing ECO

source $::env(FLOW_DIR)/ddp_top/route_layers.tcl

# End the incremental route as the stage's global route ends: check the M8
# guides, take the M8 obstruction off and connect the new buffers' supplies.
# Left in place, the obstruction and the M2 to M8 range would reach the
# detailed router.
if {[info commands eco_global_route] eq ""} {
  rename global_route eco_global_route
  proc global_route {args} {
    eco_global_route {*}$args
    if {"-end_incremental" in $args} {
      source $::env(POST_GLOBAL_ROUTE_TCL)
    }
  }
}
