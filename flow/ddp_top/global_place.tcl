# After global placement

source $::env(FLOW_DIR)/ddp_top/transport_registers.tcl
source $::env(FLOW_DIR)/common/spare_cells.tcl
