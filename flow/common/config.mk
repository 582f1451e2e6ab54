# Shared flow settings

export FLOW_DIR    := $(abspath $(dir $(DESIGN_CONFIG))/..)
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
RTL_DIR ?= $(PROJECT_DIR)/rtl

# Kit and corners
export PLATFORM     = asap7
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export NUM_CORES    = 4

# Synthesis maps every flop to DFFHQx4, which has no scan twin. Barring it
# leaves DFFHQN, which the floorplan swaps for SDFH. The platform assigns this
# list outright, so only an override survives its config.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*

# SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Synthesis
export VERILOG_FILES          = $(sort $(wildcard $(RTL_DIR)/*.v))
export ABC_CLOCK_PERIOD_IN_PS = 833
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export POST_SYNTH_TCL         = $(FLOW_DIR)/common/check_constraints.tcl

# A partition reads its own modules and these wrappers only, so that an edit
# elsewhere in rtl/ leaves its stamps and results alone.
SHARED_RTL = $(sort $(wildcard $(RTL_DIR)/ddp_secded_*.v $(RTL_DIR)/ddp_sram_*.v)) \
             $(RTL_DIR)/ddp_clock_gate.v $(RTL_DIR)/ddp_sync.v $(RTL_DIR)/ddp_reset_sync.v

# Floorplan
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/common/scan_swap.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/common/check_macros.tcl
export PDN_TCL              = $(FLOW_DIR)/common/pdn.tcl
export POST_PDN_TCL         = $(FLOW_DIR)/common/check_grid.tcl

# Synchronizer stages keep their plain flops
export SCAN_EXCLUDE = sync[^.]*\.(a?sync_)?stage[12]\$$

# Placement
# Spares and scan chains go in after global placement, ahead of repair
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/spare_cells.tcl
export PRE_RESIZE_TCL        = $(FLOW_DIR)/common/scan_stitch.tcl
# Spares take 2.4% of the cell area at global placement, so that they stay
# above 2% once the tree, repair and hold buffers have come: in run 5 the
# 2.0% placed fell to 1.78% in the routed slice and to 1.71% in the
# completion partition at global route.
export SPARE_SHARE           = 0.024
export SCAN_CHAIN_REPORT     = $(WORK_HOME)/scan_chains.txt
export SCAN_PORT_BUFFER      = BUFx2_ASAP7_75t_L
export PRE_DETAIL_PLACE_TCL  = $(FLOW_DIR)/common/place_repair.tcl
# Scan enable tree by location (scan_enable_tree.tcl): leaves of at most 24
# pins in 12 um tiles, each level above in tiles four times as wide
export SCAN_ENABLE_TCL    = $(FLOW_DIR)/common/scan_enable_tree.tcl
export SCAN_ENABLE_FANOUT = 24
export SCAN_ENABLE_TILE   = 12
export SCAN_ENABLE_LEAF   = BUFx4f_ASAP7_75t_L
export SCAN_ENABLE_BUFFER = BUFx8_ASAP7_75t_L
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/check_place.tcl

# Clock tree
# The hooks read the constraints again once the tree is built, when the flow
# no longer holds SDC_FILE.
export BLOCK_SDC              = $(SDC_FILE)
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
# Gated trees of a few sinks become one smaller buffer (clock_collapse.tcl)
export CLOCK_COLLAPSE_TCL     = $(FLOW_DIR)/common/clock_collapse.tcl
export CLOCK_COLLAPSE_SINKS   = 16
# The buffer is sized by its sinks: BUFx4f for up to six, BUFx6f above. A
# BUFx4f on nine table flops gave 64 ps of clock slew at the typical corner
# (limit 60) in run 6.
export CLOCK_COLLAPSE_BUFFER  = BUFx4f_ASAP7_75t_L
export CLOCK_COLLAPSE_LARGE   = BUFx6f_ASAP7_75t_L
export CLOCK_COLLAPSE_SPLIT   = 6
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/common/cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/common/cts_repair.tcl
export CLOCK_REPORT_TCL       = $(FLOW_DIR)/common/clock_report.tcl
# Shift hops are repaired to a hold margin of their own (scan_hold.tcl)
export SCAN_HOLD_TCL          = $(FLOW_DIR)/common/scan_hold.tcl
export SCAN_HOLD_MARGIN       = 5
export SLACK_REPORT_TCL       = $(FLOW_DIR)/common/slack_report.tcl

# Routing
export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_DIR)/common/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL        = $(FLOW_DIR)/common/check_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Finish
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/common/finish_report.tcl
