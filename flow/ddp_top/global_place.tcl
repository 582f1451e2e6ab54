# After global placement

# The test_mode tree first: repair_design stops on inconsistent parasitics
# (EST-0104) once the spare cells have been created.
source $::env(FLOW_DIR)/ddp_top/test_mode_tree.tcl
source $::env(FLOW_DIR)/ddp_top/transport_registers.tcl
source $::env(FLOW_DIR)/common/spare_cells.tcl
