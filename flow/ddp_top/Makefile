# Top level flow

PROJECT_DIR := $(abspath $(CURDIR)/../..)
FLOW_HOME   ?= /opt/orfs/flow
BUILD_DIR   ?= $(PROJECT_DIR)/build
override BUILD_DIR := $(abspath $(BUILD_DIR))
WORK        := $(BUILD_DIR)/ddp_top
STAMPS      := $(WORK)/stamps
RESULTS     := $(WORK)/results/asap7/ddp_top/base
ABSTRACT_DIR := $(WORK)/abstract
PARTITIONS  := ddp_slice ddp_cmpl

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
synth_after       := abstract
floorplan_after   := synth
place_after       := floorplan
cts_after         := place
route_after       := cts
# The finish reads the route's own database. EDGE_REPAIR=1 puts the edge
# repair stage (route_edges.tcl) between them; in run 19 its router stopped
# with DRT-1231 on a pin that it found no access point for, on a net that it
# had not touched, so the top of run 19 was finished without it.
EDGE_REPAIR       ?= 0
finish_after      := $(if $(filter 0,$(EDGE_REPAIR)),route_kept,edges)

# Settings of our own that ORFS does not list, by the stage that reads them
synth_variables     := CORNERS SLOW_LIB_FILES FAST_LIB_FILES SOURCED_FILES
floorplan_variables := $(synth_variables) SCAN_EXCLUDE
place_variables     := $(synth_variables) TOP_MAX_WIRE_LENGTH PRE_RESIZE_TCL HOOK_SOURCED_FILES SPARE_SHARE SCAN_CHAINS SCAN_SEGMENTS SCAN_CHAIN_REPORT SCAN_PORT_BUFFER SCAN_UNCHAINED
cts_variables       := $(place_variables) TOP_FLOW_SDC TOP_CLOCK_OFFSETS CLOCK_DELAY_BUFFER CLOCK_COLLAPSE_TCL CLOCK_COLLAPSE_SINKS \
                       CLOCK_COLLAPSE_BUFFER CLOCK_COLLAPSE_LARGE CLOCK_COLLAPSE_SPLIT
route_variables     := $(place_variables) ENABLE_RESISTANCE_AWARE
finish_variables    := $(place_variables)

# ORFS lists the settings of the route stage under global and detailed
# routing, and those of the finish under final
route_listed  := grt route
finish_listed := final

# The routed partitions' layouts go into the top's GDS once they exist
PARTITION_GDS := $(wildcard $(foreach block,$(PARTITIONS),$(BUILD_DIR)/$(block)/6_final.gds))

orfs := $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/config.mk \
  WORK_HOME=$(WORK) ABSTRACT_DIR=$(ABSTRACT_DIR) PARTITION_GDS="$(PARTITION_GDS)" \
  $(if $(RTL_DIR),RTL_DIR=$(abspath $(RTL_DIR)))

.PHONY: all abstract synth floorplan place cts route edges finish eco fix timing congestion image final_image clock_cts clock_final paths_final clean
all: timing congestion image clock_cts clock_final

# Partition databases: the last stage that the partition flow copied out.
# CI names the completion partition's floorplan, with its ports tied.
define latest
$(firstword $(wildcard $(addprefix $(BUILD_DIR)/$(1)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)))
endef
ddp_slice_ODB    ?= $(call latest,ddp_slice)
ddp_cmpl_ODB     ?= $(call latest,ddp_cmpl)
ddp_slice_CONFIG ?= $(PROJECT_DIR)/flow/ddp_slice/config.mk
ddp_cmpl_CONFIG  ?= $(PROJECT_DIR)/flow/ddp_cmpl/config.mk
ddp_slice_SDC    ?= $(PROJECT_DIR)/constraints/ddp_slice/func.sdc
ddp_cmpl_SDC     ?= $(PROJECT_DIR)/constraints/ddp_cmpl/func.sdc

# Write each partition's LEF and its Liberty at each corner, each corner in a
# session of its own. A partition's views are written again when its
# database, constraints, libraries or this script change, and the top's
# synthesis runs again when the LEF or the slow or fast view changes.
VIEW_CORNERS := slow fast typical
print = $(MAKE) -s --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(1) print-$(2) | sed 's/^[A-Z_]*: //'

abstract:
	@mkdir -p $(ABSTRACT_DIR) $(STAMPS)
	@for block in $(PARTITIONS); do \
	  case $$block in \
	    ddp_slice) odb="$(ddp_slice_ODB)"; config="$(ddp_slice_CONFIG)"; sdc="$(ddp_slice_SDC)";; \
	    ddp_cmpl) odb="$(ddp_cmpl_ODB)"; config="$(ddp_cmpl_CONFIG)"; sdc="$(ddp_cmpl_SDC)";; \
	  esac; \
	  test -f "$$odb" || { echo "ddp_top abstract: no database of $$block$${odb:+ at $$odb}"; exit 1; }; \
	  slow=$$($(call print,$$config,SLOW_LIB_FILES)); \
	  fast=$$($(call print,$$config,FAST_LIB_FILES)); \
	  typical="$$($(call print,$$config,TC_NLDM_LIB_FILES)) $$($(call print,$$config,ADDITIONAL_LIBS))"; \
	  key=$$(cat $$odb $$sdc $$(dirname $$sdc)/*.sdc abstract.tcl $$slow $$fast $$typical | sha256sum); \
	  if [ "$$key" = "$$(cat $(STAMPS)/$$block.key 2>/dev/null)" ] && \
	     ls $(foreach corner,$(VIEW_CORNERS),$(ABSTRACT_DIR)/$${block}_$(corner).lib) $(ABSTRACT_DIR)/$$block.lef > /dev/null 2>&1; then \
	    echo "ddp_top abstract: $$block unchanged"; continue; \
	  fi; \
	  rm -f $(STAMPS)/$$block.key; \
	  for corner in $(VIEW_CORNERS); do \
	    echo "ddp_top abstract: $$block at the $$corner corner from $$odb"; \
	    case $$corner in slow) libs="$$slow";; fast) libs="$$fast";; typical) libs="$$typical";; esac; \
	    ABSTRACT_LIBS="$$libs" ABSTRACT_ODB=$$odb ABSTRACT_SPEF=$${odb%.odb}.spef ABSTRACT_SDC="$$sdc" ABSTRACT_CORNER=$$corner \
	    ABSTRACT_DIR=$(ABSTRACT_DIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    openroad -no_init -no_splash -threads 4 -exit abstract.tcl > $(ABSTRACT_DIR)/$${block}_$$corner.log 2>&1 || \
	      { tail -20 $(ABSTRACT_DIR)/$${block}_$$corner.log; exit 1; }; \
	  done; \
	  echo "$$key" > $(STAMPS)/$$block.key; \
	done
	@cat $(foreach block,$(PARTITIONS),$(addprefix $(ABSTRACT_DIR)/$(block),.lef _slow.lib _fast.lib)) \
	  | sha256sum > $(STAMPS)/abstract.key

# A stage runs again only when the stamp of its inputs changes. The stamp
# hashes the settings ORFS reads in that stage, the content of every file
# they name and the stamp of the stage before, so dates never matter.
define stage_rule
.PHONY: $(1)
$(1): $($(1)_after)
	@mkdir -p $(STAMPS)
	@$(orfs) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/stamp.tcl RUN_LOG_NAME_STEM=stamp_$(1) \
	  STAMP_STAGE="$(if $($(1)_listed),$($(1)_listed),$(1))" STAMP_VARIABLES="$($(1)_variables)" STAMP_KEY=$(STAMPS)/$(1).next \
	  STAMP_PREVIOUS=$(STAMPS)/$($(1)_after).key > /dev/null
	@if cmp -s $(STAMPS)/$(1).next $(STAMPS)/$(1).key && \
	    cd $(WORK) && ls $($(1)_results) > /dev/null 2>&1; then \
	  echo "ddp_top $(1): inputs unchanged, keeping $(WORK)"; \
	else \
	  echo "ddp_top $(1): running" && \
	  rm -f $(STAMPS)/$(1).key && \
	  $(orfs) $($(1)_steps) && \
	  cd $(RESULTS) && cp $($(1)_results) $(WORK)/ && \
	  mv $(STAMPS)/$(1).next $(STAMPS)/$(1).key && \
	  mv $(STAMPS)/$(1).next.inputs $(STAMPS)/$(1).key.inputs && \
	  echo "ddp_top $(1): done"; \
	fi
endef
$(foreach stage,synth floorplan place cts route finish,$(eval $(call stage_rule,$(stage))))

# Route repair at the partitions' side edges (route_edges.tcl), between the
# route and the finish. It reads the route's database and its violation
# report and writes the database that the finish stage reads. Its stamp
# takes the route's stamp, the route's settings and the script itself.
edges_variables := $(route_variables) EDGE_SCRIPT EDGE_STRIP
edges_settings  := EDGE_SCRIPT=$(CURDIR)/route_edges.tcl EDGE_STRIP=0.2 EDGE_SOURCE=$(WORK)/5_route.odb \
  EDGE_SDC=$(WORK)/5_route.sdc EDGE_DRC_REPORT=$(WORK)/5_route_drc.rpt EDGE_OUTPUT=$(WORK)/5_edges.odb

edges: route
	@$(orfs) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/stamp.tcl RUN_LOG_NAME_STEM=stamp_edges $(edges_settings) \
	  STAMP_STAGE="grt route" STAMP_VARIABLES="$(edges_variables)" STAMP_KEY=$(STAMPS)/edges.next \
	  STAMP_PREVIOUS=$(STAMPS)/route.key > /dev/null
	@if cmp -s $(STAMPS)/edges.next $(STAMPS)/edges.key && test -f $(WORK)/5_edges.odb; then \
	  echo "ddp_top edges: inputs unchanged, keeping $(WORK)/5_edges.odb"; \
	else \
	  echo "ddp_top edges: running" && \
	  rm -f $(STAMPS)/edges.key && \
	  cp $(WORK)/reports/asap7/ddp_top/base/5_route_drc.rpt $(WORK)/5_route_drc.rpt && \
	  $(orfs) run RUN_SCRIPT=$(CURDIR)/route_edges.tcl RUN_LOG_NAME_STEM=5_edges $(edges_settings) && \
	  mv $(STAMPS)/edges.next $(STAMPS)/edges.key && \
	  mv $(STAMPS)/edges.next.inputs $(STAMPS)/edges.key.inputs && \
	  echo "ddp_top edges: done"; \
	fi
	@cp $(WORK)/5_edges.odb $(RESULTS)/5_route.odb

# The route's own database for the finish, when the edge repair is skipped.
# Its stamp is the route's.
.PHONY: route_kept
route_kept: route
	@cp $(WORK)/5_route.odb $(RESULTS)/5_route.odb
	@cp $(STAMPS)/route.key $(STAMPS)/route_kept.key

# Timing ECO on the routed top, with the partitions' eco.tcl. It repairs
# with the extracted parasitics, routes every signal net again and writes
# the variant eco. It is not part of the layout yet: on run 12's dev top it
# took the extracted setup from -64.7 ps to -129.4 ps, because the long
# north-south nets on M2 and M3 came back with the new buffers at one end,
# and the repair's estimate of such a net reads about 60% of its extracted
# delay.
eco_results := 6_final.odb 6_final.gds 6_final.spef 6_final.v 6_final.sdc
eco_settings := FLOW_VARIANT=eco ECO_SOURCE=base BLOCK_SDC=$(PROJECT_DIR)/constraints/ddp_top/flow.sdc \
  SLACK_REPORT_TCL=$(PROJECT_DIR)/flow/common/slack_report.tcl ECO_SCRIPT=$(PROJECT_DIR)/flow/common/eco.tcl \
  PRE_GLOBAL_ROUTE_TCL=$(PROJECT_DIR)/flow/ddp_top/eco_route.tcl
eco_variables := $(finish_variables) ECO_SCRIPT ECO_SOURCE BLOCK_SDC SLACK_REPORT_TCL

eco: finish
	@$(orfs) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/stamp.tcl RUN_LOG_NAME_STEM=stamp_eco $(eco_settings) \
	  STAMP_STAGE="grt route final" STAMP_VARIABLES="$(eco_variables)" STAMP_KEY=$(STAMPS)/eco.next \
	  STAMP_PREVIOUS=$(STAMPS)/finish.key > /dev/null
	@if cmp -s $(STAMPS)/eco.next $(STAMPS)/eco.key && \
	    cd $(WORK)/results/asap7/ddp_top/eco && ls $(eco_results) > /dev/null 2>&1; then \
	  echo "ddp_top eco: inputs unchanged, keeping $(WORK)/results/asap7/ddp_top/eco" && \
	  cp $(eco_results) $(WORK)/; \
	else \
	  echo "ddp_top eco: running" && \
	  rm -f $(STAMPS)/eco.key && \
	  $(orfs) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco $(eco_settings) && \
	  $(orfs) do-6_report do-gds $(eco_settings) && \
	  cd $(WORK)/results/asap7/ddp_top/eco && cp 6_1_fill.sdc 6_final.sdc && cp $(eco_results) $(WORK)/ && \
	  mv $(STAMPS)/eco.next $(STAMPS)/eco.key && \
	  mv $(STAMPS)/eco.next.inputs $(STAMPS)/eco.key.inputs && \
	  echo "ddp_top eco: done"; \
	fi

# Timing and slew ECO on the finished top (eco_fix.tcl): repairs with the
# extracted parasitics, legalizes only new and resized cells and routes only
# their nets again, then mends what its route leaves against a partition's
# edge (eco_edges.tcl), in the variant fix, whose results then stand as the
# top's final files
fix_settings := FLOW_VARIANT=fix ECO_SOURCE=base BLOCK_SDC=$(PROJECT_DIR)/constraints/ddp_top/flow.sdc \
  SLACK_REPORT_TCL=$(PROJECT_DIR)/flow/common/slack_report.tcl ECO_SCRIPT=$(CURDIR)/eco_fix.tcl \
  PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/eco_route.tcl ROUTE_DRC_REPORT=$(WORK)/reports/asap7/ddp_top/base/5_route_drc.rpt \
  ECO_EDGES_SCRIPT=$(CURDIR)/eco_edges.tcl
fix_variables := $(eco_variables) ECO_EDGES_SCRIPT

fix: finish
	@$(orfs) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/stamp.tcl RUN_LOG_NAME_STEM=stamp_fix $(fix_settings) \
	  STAMP_STAGE="grt route final" STAMP_VARIABLES="$(fix_variables)" STAMP_KEY=$(STAMPS)/fix.next \
	  STAMP_PREVIOUS=$(STAMPS)/finish.key > /dev/null
	@if cmp -s $(STAMPS)/fix.next $(STAMPS)/fix.key && \
	    cd $(WORK)/results/asap7/ddp_top/fix && ls $(eco_results) > /dev/null 2>&1; then \
	  echo "ddp_top fix: inputs unchanged, keeping $(WORK)/results/asap7/ddp_top/fix" && \
	  cp $(eco_results) $(WORK)/; \
	else \
	  echo "ddp_top fix: running" && \
	  rm -f $(STAMPS)/fix.key && \
	  $(orfs) run RUN_SCRIPT=$(CURDIR)/eco_fix.tcl RUN_LOG_NAME_STEM=6_eco $(fix_settings) && \
	  $(orfs) run RUN_SCRIPT=$(CURDIR)/eco_edges.tcl RUN_LOG_NAME_STEM=6_eco_edges $(fix_settings) && \
	  $(orfs) do-6_report do-gds $(fix_settings) && \
	  cd $(WORK)/results/asap7/ddp_top/fix && cp 6_1_fill.sdc 6_final.sdc && cp $(eco_results) $(WORK)/ && \
	  mv $(STAMPS)/fix.next $(STAMPS)/fix.key && \
	  mv $(STAMPS)/fix.next.inputs $(STAMPS)/fix.key.inputs && \
	  echo "ddp_top fix: done"; \
	fi

# Clock arrivals at the port registers and the partitions, after the tree and
# on the final layout with its extracted parasitics
clock_cts: cts
	$(orfs) run RUN_SCRIPT=$(CURDIR)/clock_report.tcl RUN_LOG_NAME_STEM=4_clock_report \
	  CLOCK_DATABASE=$(WORK)/4_cts.odb CLOCK_REPORT=$(WORK)/clock_cts.rpt

clock_final: finish
	$(orfs) run RUN_SCRIPT=$(CURDIR)/clock_report.tcl RUN_LOG_NAME_STEM=6_clock_report \
	  CLOCK_DATABASE=$(WORK)/6_final.odb CLOCK_SPEF=$(WORK)/6_final.spef CLOCK_REPORT=$(WORK)/clock_final.rpt

# Failing endpoints of the finished top, extracted (paths.tcl)
paths_final: finish
	$(orfs) run RUN_SCRIPT=$(CURDIR)/paths.tcl RUN_LOG_NAME_STEM=6_paths \
	  PATHS_DATABASE=$(WORK)/6_final.odb PATHS_SPEF=$(WORK)/6_final.spef

# Setup paths of the placed design in the functional mode, at the slow corner
timing: place
	$(orfs) run RUN_SCRIPT=$(CURDIR)/timing.tcl RUN_LOG_NAME_STEM=3_timing \
	  TIMING_DATABASE=$(WORK)/3_place.odb TIMING_REPORT=$(WORK)/timing.rpt

# Global route of the placed design, for congestion only
congestion: place
	$(orfs) run RUN_SCRIPT=$(CURDIR)/congestion.tcl RUN_LOG_NAME_STEM=3_congestion \
	  CONGESTION_DATABASE=$(WORK)/3_place.odb CONGESTION_REPORT=$(WORK)/congestion.rpt
	@echo "Layer totals of the global route" >> $(WORK)/congestion.rpt
	@sed -n '/Final congestion report/,/^Total/p' $(WORK)/logs/asap7/ddp_top/base/3_congestion.log >> $(WORK)/congestion.rpt

# Layout picture
image: place
	$(orfs) run RUN_SCRIPT=$(CURDIR)/image.tcl RUN_LOG_NAME_STEM=3_image \
	  IMAGE_DATABASE=$(WORK)/3_place.odb IMAGE_FILE=$(WORK)/layout.png

# Layout picture of the routed top
final_image: finish
	$(orfs) run RUN_SCRIPT=$(CURDIR)/image.tcl RUN_LOG_NAME_STEM=6_image \
	  IMAGE_DATABASE=$(WORK)/6_final.odb IMAGE_FILE=$(WORK)/final.png

clean:
	rm -rf $(WORK)
