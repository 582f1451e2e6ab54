# Global routing layers

# Route signals on M2 to M6 and the clock on M4 to M6
set_routing_layers -signal M2-M6 -clock M4-M6

# Reserve part of each layer for detailed routing. M2 also carries the
# cells' pin access and its rails, so it keeps half its tracks free. The
# placer read the platform's flat 0.25, which is left alone for it.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M6 0.25

# The repair after global routing holds the shift hops to their own margin
source $::env(SCAN_HOLD_TCL)
