# Completion partition

export DESIGN_NAME = ddp_cmpl
include $(dir $(DESIGN_CONFIG))../common/config.mk

# The largest level routes on eight threads
export NUM_CORES = 8

# Synthesis
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/ddp_cmpl*.v)) $(SHARED_RTL)
export SDC_FILE      = $(PROJECT_DIR)/constraints/ddp_cmpl/ddp_cmpl.sdc

# Floorplan
export DIE_AREA            = 0 0 108.216 160.11
export CORE_AREA           = 0.54 0.54 107.676 159.57
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/ddp_cmpl/floorplan.tcl
export MACRO_ROWS_HALO_X   = 0
export MACRO_ROWS_HALO_Y   = 1.08
export SRAM_KEEPOUTS       = fakeram_256x64 2.16

# Global routing: the common layers, then u_cmpl's own rules
export ROUTE_LAYERS_TCL     = $(FLOW_DIR)/common/route_prepare.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/ddp_cmpl/route_prepare.tcl

# Placement
export PLACE_DENSITY = 0.60

# Spares beside the critical logic, and eight chains
export SPARE_SETS_PER_POINT = 2
export SPARE_CLUSTERS       = g_slice[0].u_queue. g_slice[1].u_queue. g_slice[2].u_queue. g_slice[3].u_queue.
export SCAN_CHAINS          = clk:0-7

# Targets held by scripts/check_floorplan.tcl
export UTILIZATION_TARGET    = 53
export UTILIZATION_TOLERANCE = 0.5
export PIN_EDGES             = top left bottom
