# Slice partition

export DESIGN_NAME = ddp_slice
include $(dir $(DESIGN_CONFIG))../common/config.mk

# Synthesis
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/ddp_slice*.v)) $(SHARED_RTL)
export SDC_FILE      = $(PROJECT_DIR)/constraints/ddp_slice/ddp_slice.sdc

# Floorplan
export DIE_AREA            = 0 0 82.782 170.1
export CORE_AREA           = 0.54 0.54 82.242 169.56
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/ddp_slice/floorplan.tcl
export MACRO_ROWS_HALO_X   = 0
export MACRO_ROWS_HALO_Y   = 1.08
export SRAM_KEEPOUTS       = fakeram_256x64 2.16 fakeram7_128x64 4.32

# Placement
export PLACE_DENSITY = 0.60

# Spares beside the critical logic, and eight chains
export SPARE_SETS_PER_POINT = 2
export SPARE_CLUSTERS       = s4_|s5_
export SCAN_CHAINS          = clk:0-7

# Targets held by scripts/check_floorplan.tcl
export UTILIZATION_TARGET    = 53
export UTILIZATION_TOLERANCE = 0.5
export PIN_EDGES             = bottom
