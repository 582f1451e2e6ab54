# Hardened levels

PROJECT_DIR := $(abspath $(CURDIR)/..)
FLOW_HOME   ?= /opt/orfs/flow
BUILD_DIR   ?= $(PROJECT_DIR)/build
override BUILD_DIR := $(abspath $(BUILD_DIR))
LEVELS      := ddp_slice ddp_cmpl
STAGES      := synth floorplan place cts route finish

# ORFS steps and kept results of each stage
synth_steps       := do-yosys-canonicalize do-yosys do-1_synth
synth_results     := 1_2_yosys.v 1_synth.odb 1_synth.sdc
floorplan_steps   := do-floorplan
floorplan_results := 2_floorplan.odb 2_floorplan.sdc
place_steps       := do-place
place_results     := 3_place.odb 3_place.sdc
cts_steps         := do-cts
cts_results       := 4_cts.odb 4_cts.sdc
route_steps       := do-route
route_results     := 5_route.odb 5_route.sdc
finish_steps      := do-finish do-gds
finish_results    := 6_final.odb 6_final.gds 6_final.spef 6_final.v 6_final.sdc
floorplan_after   := synth
place_after       := floorplan
cts_after         := place
route_after       := cts
finish_after      := route

# Reports of our own hooks, copied beside the results
cts_reports    := 4_clock.rpt 4_slack.rpt
route_reports  := 5_1_slack.rpt
finish_reports := 6_finish.rpt 6_clock.rpt 6_slack.rpt

# ORFS's names for the stages, where they differ from ours
route_orfs_stages  := grt route
finish_orfs_stages := final

# Settings of our own that ORFS does not list, by the stage that reads them
synth_variables     := CORNERS SLOW_LIB_FILES FAST_LIB_FILES
floorplan_variables := $(synth_variables) SCAN_EXCLUDE SRAM_KEEPOUTS
place_variables     := $(synth_variables) SCAN_ENABLE_TCL SCAN_ENABLE_FANOUT SCAN_ENABLE_TILE SCAN_ENABLE_LEAF SCAN_ENABLE_BUFFER SPARE_SHARE SPARE_SETS_PER_POINT SPARE_CLUSTERS SPARE_COVER SCAN_CHAINS SCAN_CHAIN_REPORT SCAN_PORT_BUFFER
cts_variables       := $(synth_variables) BLOCK_SDC CLOCK_REPORT_TCL SLACK_REPORT_TCL SCAN_HOLD_TCL SCAN_HOLD_MARGIN \
                       CLOCK_COLLAPSE_TCL CLOCK_COLLAPSE_SINKS CLOCK_COLLAPSE_BUFFER CLOCK_COLLAPSE_LARGE CLOCK_COLLAPSE_SPLIT
route_variables     := $(synth_variables) ROUTE_LAYERS_TCL SLACK_REPORT_TCL SCAN_HOLD_TCL SCAN_HOLD_MARGIN
finish_variables    := $(synth_variables) CLOCK_REPORT_TCL SLACK_REPORT_TCL

# Repair margins after the tree. The floorplan stage reads them too, so they
# are given here, for the later stages alone, and the placed stamps stay.
cts_settings   := HOLD_SLACK_MARGIN=15
route_settings := $(cts_settings)

# RTL_DIR may point synthesis at other sources while the flow is developed
orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(1)/config.mk WORK_HOME=$(BUILD_DIR)/$(1) \
  $(if $(RTL_DIR),RTL_DIR=$(abspath $(RTL_DIR)))

.PHONY: all
all: $(addsuffix -place,$(LEVELS))

# A stage runs again only when the stamp of its inputs changes. The stamp
# hashes the settings ORFS reads in that stage, the content of every file
# they name and the stamp of the stage before, so dates never matter. A lock
# keeps two makes from building one level at once.
define stage_rule
.PHONY: $(1)-$(2)
$(1)-$(2): $(if $($(2)_after),$(1)-$($(2)_after))
	@mkdir -p $(BUILD_DIR)/$(1)/stamps
	@exec 9> $(BUILD_DIR)/$(1)/stamps/lock && flock 9 && \
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/common/stamp.tcl RUN_LOG_NAME_STEM=stamp_$(2) $($(2)_settings) \
	  STAMP_STAGE="$(or $($(2)_orfs_stages),$(2))" STAMP_VARIABLES="$($(2)_variables)" \
	  STAMP_KEY=$(BUILD_DIR)/$(1)/stamps/$(2).next \
	  STAMP_PREVIOUS=$(if $($(2)_after),$(BUILD_DIR)/$(1)/stamps/$($(2)_after).key) > /dev/null && \
	if cmp -s $(BUILD_DIR)/$(1)/stamps/$(2).next $(BUILD_DIR)/$(1)/stamps/$(2).key && \
	    cd $(BUILD_DIR)/$(1) && ls $($(2)_results) > /dev/null 2>&1; then \
	  echo "$(1) $(2): inputs unchanged, keeping $(BUILD_DIR)/$(1)"; \
	else \
	  echo "$(1) $(2): running" && \
	  rm -f $(BUILD_DIR)/$(1)/stamps/$(2).key && \
	  $(call orfs,$(1)) $($(2)_steps) $($(2)_settings) && \
	  cd $(BUILD_DIR)/$(1)/results/asap7/$(1)/base && cp $($(2)_results) $(BUILD_DIR)/$(1)/ && \
	  $(if $($(2)_reports),cd $(BUILD_DIR)/$(1)/reports/asap7/$(1)/base && cp $($(2)_reports) $(BUILD_DIR)/$(1)/ &&) \
	  mv $(BUILD_DIR)/$(1)/stamps/$(2).next $(BUILD_DIR)/$(1)/stamps/$(2).key && \
	  mv $(BUILD_DIR)/$(1)/stamps/$(2).next.inputs $(BUILD_DIR)/$(1)/stamps/$(2).key.inputs && \
	  echo "$(1) $(2): done"; \
	fi
endef
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(level),$(stage)))))

# Timing ECO on the finished level. It reads the final results of the
# variant before it and writes a variant of its own, which ORFS's finish
# steps complete as for the base, and its results then stand as the
# level's final files. Its stamp takes the routing and finish settings that
# it reads, and the stamp of the variant before it. The second pass starts
# from the first pass's routed and extracted result, for the few paths that
# the full route moved past the first pass's margin.
eco_script    := $(CURDIR)/common/eco.tcl
eco2_script   := $(CURDIR)/common/eco2.tcl
eco_vt_script := $(CURDIR)/common/eco_vt.tcl
eco_slew_script := $(CURDIR)/common/eco_slew.tcl
eco_steps     := do-6_report do-gds
eco_results   := 6_final.odb 6_final.gds 6_final.spef 6_final.v 6_final.sdc
eco_variables := $(synth_variables) ROUTE_LAYERS_TCL ECO_SCRIPT ECO_SOURCE BLOCK_SDC CLOCK_REPORT_TCL SLACK_REPORT_TCL

# $(1) level, $(2) variant, $(3) the variant it starts from, $(4) that
# variant's target and stamp, $(5) the variant's script, $(6) settings of
# the variant's own. The second pass's script sources the first's, whose
# content its stamp takes through the first pass's stamp.
define eco_rule
.PHONY: $(1)-$(2)
$(1)-$(2): $(1)-$(4)
	@mkdir -p $(BUILD_DIR)/$(1)/stamps
	@exec 9> $(BUILD_DIR)/$(1)/stamps/lock && flock 9 && \
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/common/stamp.tcl RUN_LOG_NAME_STEM=stamp_$(2) \
	  FLOW_VARIANT=$(2) ECO_SCRIPT=$(5) ECO_SOURCE=$(3) $(6) \
	  STAMP_STAGE="grt route final" STAMP_VARIABLES="$(eco_variables) $(foreach setting,$(6),$(firstword $(subst =, ,$(setting))))" \
	  STAMP_KEY=$(BUILD_DIR)/$(1)/stamps/$(2).next STAMP_PREVIOUS=$(BUILD_DIR)/$(1)/stamps/$(4).key > /dev/null && \
	if cmp -s $(BUILD_DIR)/$(1)/stamps/$(2).next $(BUILD_DIR)/$(1)/stamps/$(2).key && \
	    cd $(BUILD_DIR)/$(1)/results/asap7/$(1)/$(2) && ls $(eco_results) > /dev/null 2>&1; then \
	  echo "$(1) $(2): inputs unchanged, keeping $(BUILD_DIR)/$(1)/results/asap7/$(1)/$(2)" && \
	  cp $(eco_results) $(BUILD_DIR)/$(1)/; \
	else \
	  echo "$(1) $(2): running" && \
	  rm -f $(BUILD_DIR)/$(1)/stamps/$(2).key && \
	  $(call orfs,$(1)) run RUN_SCRIPT=$(5) RUN_LOG_NAME_STEM=6_eco \
	    FLOW_VARIANT=$(2) ECO_SCRIPT=$(5) ECO_SOURCE=$(3) $(6) && \
	  $(call orfs,$(1)) $(eco_steps) FLOW_VARIANT=$(2) ECO_SCRIPT=$(5) ECO_SOURCE=$(3) $(6) && \
	  cd $(BUILD_DIR)/$(1)/results/asap7/$(1)/$(2) && cp 6_1_fill.sdc 6_final.sdc && cp $(eco_results) $(BUILD_DIR)/$(1)/ && \
	  mv $(BUILD_DIR)/$(1)/stamps/$(2).next $(BUILD_DIR)/$(1)/stamps/$(2).key && \
	  mv $(BUILD_DIR)/$(1)/stamps/$(2).next.inputs $(BUILD_DIR)/$(1)/stamps/$(2).key.inputs && \
	  echo "$(1) $(2): done"; \
	fi
endef
$(foreach level,$(LEVELS),$(eval $(call eco_rule,$(level),eco,base,finish,$(eco_script))))
# Nets whose wires the global router cannot turn into routes when the second
# pass opens (RSZ-0074, see common/eco2.tcl). None is listed for the current
# netlists; a net name holds for one netlist only.
ddp_cmpl_eco_unread_nets :=
$(foreach level,$(LEVELS),$(eval $(call eco_rule,$(level),eco2,eco,eco,$(eco2_script),\
  $(if $($(level)_eco_unread_nets),ECO_UNREAD_NETS="$($(level)_eco_unread_nets)"))))

# The Vt swap after the second pass, on the paths within 8 ps of a miss
# (common/eco_vt.tcl). It moves nothing, so only the finish steps follow.
$(foreach level,$(LEVELS),$(eval $(call eco_rule,$(level),eco3,eco2,eco2,$(eco_vt_script),ECO_VT_MARGIN=8)))

# The slew split after the Vt swap (common/eco_slew.tcl), routing only the
# split nets again
$(foreach level,$(LEVELS),$(eval $(call eco_rule,$(level),eco4,eco3,eco3,$(eco_slew_script))))

# Floorplan and scan targets on the placed database
.PHONY: $(addsuffix -check,$(LEVELS))
$(addsuffix -check,$(LEVELS)): %-check: %-place
	$(call orfs,$*) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_DATABASE=$(BUILD_DIR)/$*/3_place.odb

# The floorplan check must reject the placed slice once an SRAM is turned
.PHONY: check-floorplan-case
check-floorplan-case: ddp_slice-place
	$(call orfs,ddp_slice) run RUN_SCRIPT=$(PROJECT_DIR)/tests/cases/turned_sram.tcl RUN_LOG_NAME_STEM=turned_sram \
	  CHECK_SOURCE=$(BUILD_DIR)/ddp_slice/3_place.odb CHECK_DATABASE=$(BUILD_DIR)/ddp_slice/turned_sram.odb
	@if $(call orfs,ddp_slice) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_turned_sram \
	    CHECK_DATABASE=$(BUILD_DIR)/ddp_slice/turned_sram.odb; then \
	  echo "check_floorplan passed a turned SRAM"; exit 1; \
	else \
	  echo "check_floorplan rejected the turned SRAM, as it must"; \
	fi

# Layout picture of the placed level. The drawing is cut to 16 colors to
# keep the file small.
.PHONY: $(addsuffix -image,$(LEVELS))
$(addsuffix -image,$(LEVELS)): %-image: %-place
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/common/image.tcl RUN_LOG_NAME_STEM=image \
	  IMAGE_DATABASE=$(BUILD_DIR)/$*/3_place.odb IMAGE_FILE=$(BUILD_DIR)/$*/layout_full.png
	convert $(BUILD_DIR)/$*/layout_full.png -colors 16 -strip $(BUILD_DIR)/$*/layout.png
	rm $(BUILD_DIR)/$*/layout_full.png
	@echo "$*: wrote $(BUILD_DIR)/$*/layout.png"

# Layout picture of the routed level
.PHONY: $(addsuffix -final-image,$(LEVELS))
$(addsuffix -final-image,$(LEVELS)): %-final-image: %-finish
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/common/image.tcl RUN_LOG_NAME_STEM=final_image \
	  IMAGE_DATABASE=$(BUILD_DIR)/$*/6_final.odb IMAGE_FILE=$(BUILD_DIR)/$*/final_full.png
	convert $(BUILD_DIR)/$*/final_full.png -colors 16 -strip -resize 50% $(BUILD_DIR)/$*/final.png
	rm $(BUILD_DIR)/$*/final_full.png
	@echo "$*: wrote $(BUILD_DIR)/$*/final.png"

# What CI runs on every landing
.PHONY: ci
ci: ddp_slice-check check-floorplan-case

.PHONY: clean
clean:
	rm -rf $(addprefix $(BUILD_DIR)/,$(LEVELS))
