# Before the repair of the placed top

source $::env(FLOW_DIR)/ddp_top/wire_length.tcl
source $::env(FLOW_DIR)/common/scan_stitch.tcl
