# Top level

export DESIGN_NAME = ddp_top
include $(dir $(DESIGN_CONFIG))../common/config.mk

# Partitions as hardened blocks, from their placed or routed databases
ABSTRACT_DIR ?= $(PROJECT_DIR)/build/ddp_top/abstract
export ADDITIONAL_LEFS = $(ABSTRACT_DIR)/ddp_slice.lef $(ABSTRACT_DIR)/ddp_cmpl.lef
export ADDITIONAL_LIBS = $(ABSTRACT_DIR)/ddp_slice_slow.lib $(ABSTRACT_DIR)/ddp_cmpl_slow.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ABSTRACT_DIR)/ddp_slice_slow.lib $(ABSTRACT_DIR)/ddp_cmpl_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ABSTRACT_DIR)/ddp_slice_fast.lib $(ABSTRACT_DIR)/ddp_cmpl_fast.lib

# Synthesis
export SDC_FILE = $(PROJECT_DIR)/constraints/ddp_top/flow.sdc

# Files that the constraints and hooks source, for the stage stamps
export SOURCED_FILES = $(PROJECT_DIR)/constraints/ddp_top/ddp_top.sdc \
                       $(FLOW_DIR)/common/check_macros.tcl \
                       $(FLOW_DIR)/common/check_grid.tcl \
                       $(FLOW_DIR)/common/check_place.tcl \
                       $(FLOW_DIR)/ddp_top/check_grid.tcl

# Floorplan
# The outline is an L in a 360 x 420 um box, with the northeast quarter cut
# out for the packet-buffer controller. The core follows it 1.08 um inside.
# floorplan.tcl places the pins, and FOOTPRINT_TCL being set keeps the
# ORFS pin placer from moving them.
export DIE_AREA            = 0 0 360 0 360 210 180 210 180 420 0 420
export CORE_AREA           = 1.08 1.08 358.92 1.08 358.92 208.92 178.92 208.92 178.92 418.92 1.08 418.92
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export FOOTPRINT_TCL       = $(FLOW_DIR)/ddp_top/footprint.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/ddp_top/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/ddp_top/check_floorplan.tcl
export PDN_TCL             = $(FLOW_DIR)/ddp_top/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/ddp_top/check_grid.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

# Placement
export PLACE_DENSITY         = 0.50
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/ddp_top/fixed_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/ddp_top/transport_registers.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/ddp_top/check_place.tcl
