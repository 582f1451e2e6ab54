# Top level

export DESIGN_NAME = ddp_top
include $(dir $(DESIGN_CONFIG))../common/config.mk

# The top runs after both partitions, so it takes eight threads
export NUM_CORES = 8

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
# The outline is an L in a 370 x 424 um box, with the northeast quarter cut
# out for the packet-buffer controller. The core follows it 1.08 um inside.
# floorplan.tcl places the pins, and FOOTPRINT_TCL being set keeps the
# ORFS pin placer from moving them.
export DIE_AREA            = 0 0 370 0 370 212 185 212 185 424 0 424
export CORE_AREA           = 1.08 1.08 368.92 1.08 368.92 210.92 183.92 210.92 183.92 422.92 1.08 422.92
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export FOOTPRINT_TCL       = $(FLOW_DIR)/ddp_top/footprint.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/ddp_top/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/ddp_top/check_floorplan.tcl
export POST_TAPCELL_TCL    = $(FLOW_DIR)/ddp_top/blocked_taps.tcl
export PDN_TCL             = $(FLOW_DIR)/ddp_top/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/ddp_top/check_grid.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

# Placement
export PLACE_DENSITY         = 0.50
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/ddp_top/fixed_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/ddp_top/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/ddp_top/check_place.tcl
export DETAIL_PLACEMENT_ARGS = -max_displacement 100
export SCAN_ENABLE_TCL       =

# The partitions' chains joined into chains 0 to 14, with the pclk flops
# alone on chain 15
export SCAN_CHAINS          = clk:0-14 pclk:15
export SCAN_SEGMENTS        = $(WORK_HOME)/../ddp_slice/scan_chains.txt $(WORK_HOME)/../ddp_cmpl/scan_chains.txt
# Spare flops stay off the chains (spare_cells.tcl)
export SCAN_UNCHAINED       = ^spare_

# Files that the hooks after synthesis source, for the stage stamps
export HOOK_SOURCED_FILES = $(FLOW_DIR)/ddp_top/wire_length.tcl \
                            $(FLOW_DIR)/common/scan_stitch.tcl \
                            $(FLOW_DIR)/ddp_top/transport_registers.tcl \
                            $(FLOW_DIR)/ddp_top/test_mode_tree.tcl \
                            $(FLOW_DIR)/ddp_top/spare_cells.tcl \
                            $(SCAN_SEGMENTS) \
                            $(FLOW_DIR)/ddp_top/slack.tcl \
                            $(FLOW_DIR)/ddp_top/clock_arrivals.tcl \
                            $(FLOW_DIR)/ddp_top/legalize.tcl \
                            $(FLOW_DIR)/ddp_top/supply_pins.tcl

# Timing repair at both corners
export HOLD_SLACK_MARGIN = 10
# No net of the top runs more than 100 um unbuffered (wire_length.tcl): on
# M3 that is about 3.6 kOhm and 15 fF, against 6.8 kOhm and 46 fF on the
# 210 um hops whose extracted slew was 1.7 times its estimate.
export TOP_MAX_WIRE_LENGTH = 100
# The resize hook stitches the scan chains as in the partitions, after it
# has bounded the wire length.
export PRE_RESIZE_TCL      = $(FLOW_DIR)/ddp_top/resize.tcl
# Repair slew and capacitance to 80% of their limits. Run 10b's sign-off
# found 116 pins over the slew limit on long wires that the flow's estimate
# had passed (worst 660.7 ps against 320 ps).
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# Clock tree
# clock_trunk.tcl lays the trunk from the inner corner and a branch for each
# partition and region, and the builder grows the regions' trees.
# clock_tree.tcl then balances the branches. Port budgets count from the
# mean arrival of the built tree, so the flow's repair after the tree is
# skipped, and clock_tree.tcl reads the constraints again before it
# repairs. ORFS unsets SDC_FILE by then.
export TOP_FLOW_SDC           = $(SDC_FILE)
# The regions' trees span up to 212 um. Built from BUFx12 alone, the hub's
# ungated tree reached its flops 600 ps after clk, 100 ps later than with
# BUFx16f offered as well, and it set the common arrival of every branch.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/ddp_top/clock_trunk.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/ddp_top/clock_tree.tcl
# Each branch's shift from the tree's estimate to the routed and extracted
# layout, in ps, measured on run 14's dev top (clock_tree.tcl says how)
export TOP_CLOCK_OFFSETS      = hub_flops -63 hub_gates -38 strip_flops -44 strip_gates -33 \
                                band_flops -7 band_gates -2 u_cmpl -11 u_slice0 -9 u_slice1 -10 \
                                u_slice2 -29 u_slice3 -29
export CLOCK_DELAY_BUFFER     = BUFx4f_ASAP7_75t_L

# Routing
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/ddp_top/route_layers.tcl
# The first global route of run 6's top was still clearing overflow at the
# stock 30 iterations, each report smaller than the last
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/ddp_top/check_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
# Route timing-critical nets on the layers of least resistance. The long
# hops between the north band and the hub went onto M2 and M3, the most
# resistive layers, in run 12's dev top.
export ENABLE_RESISTANCE_AWARE = 1

# Finish
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/ddp_top/final_obstructions.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/ddp_top/final_report.tcl

# Layout
# The partitions' GDS is merged once they are routed. Until then their cells
# stay empty in the top's GDS.
PARTITION_GDS ?=
export ADDITIONAL_GDS = $(PARTITION_GDS)
empty_partitions = $(subst $() ,,$(foreach block,ddp_slice ddp_cmpl,$(if $(filter %/$(block)/6_final.gds,$(PARTITION_GDS)),,|$(block))))
export GDS_ALLOW_EMPTY = fakeram.*$(empty_partitions)
