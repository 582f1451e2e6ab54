# Mammatus-DDP

SIGNOFF  ?= signoff
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
CORES    ?= 8
BUILD    := build
CI_DIR   := $(BUILD)/ci

.PHONY: all model bench function flow place top-place check ci clean layout signoff

all: function place

# Protocol models (outside CI)
model:
	$(MAKE) -C model model

# Testbench on the RTL, through the sign-off command
bench:
	$(SIGNOFF) run signoff/ddp_top.toml --only design,bench --out $(BUILD)/bench

# Lock, design rules, bench, coverage and mutants
function:
	$(SIGNOFF) run signoff/ddp_top.toml --only lock,design,bench,coverage,mutants -j $(CORES) --out $(BUILD)/function

# Partitions through placement, then the top
place:
	$(MAKE) -C flow all

top-place:
	$(MAKE) -C flow/ddp_top place

# Floorplan and scan targets of the placed partitions
check:
	$(MAKE) -C flow ddp_slice-check ddp_cmpl-check

# Continuous integration: each job records its verdict in build/ci. Make
# starts the jobs in this order, the longest first.
CI_JOBS := mutants function slice-place cmpl-floorplan top-early slice-check slice-early slice-scan cmpl-early

ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/*.pass $(CI_DIR)/*.fail
	@date +%s > $(CI_DIR)/start
	-@$(MAKE) --no-print-directory -k -j 6 $(addprefix ci-,$(CI_JOBS))
	@echo "ci: all jobs ended after $$(($$(date +%s) - $$(cat $(CI_DIR)/start))) s"
	@sh scripts/ci_summary.sh $(CI_DIR) $(CI_JOBS)

# A job prints its wall time and the processor time of everything it ran,
# which the shell's times builtin gives for its waited children.
define ci_job
	@echo "ci: $(1) started"
	@start=$$(date +%s); \
	 if { $(2) ; } > $(CI_DIR)/$(1).log 2>&1; then verdict=passed; else verdict=failed; fi; \
	 times > $(CI_DIR)/$(1).times; \
	 cpu=$$(awk 'NR == 2 { split($$1 "m" $$2, part, "m"); print int(part[1] * 60 + part[2] + part[3] * 60 + part[4]) }' $(CI_DIR)/$(1).times); \
	 echo "ci: $(1) $$verdict in $$(($$(date +%s) - start)) s, $$cpu s of processor time"; \
	 touch $(CI_DIR)/$(1).$${verdict%ed}; \
	 if [ $$verdict = failed ]; then tail -n 40 $(CI_DIR)/$(1).log; fi
endef

# Each bench build (plain, coverage and mutated) is a Verilator run on one
# core followed by a compile on 4. For the plain and coverage builds each of
# the two takes about a minute. In one signoff run of -j 6 the mutated build
# waited for the other two to give back their cores, so the mutants run on
# their own and start first. The two signoff jobs take the CI machine's 15
# cores between them (mutants 10, the other checks 5), and the layout jobs run
# beside them at lower priority. The mutants' runs come after the slice's
# placement and the top's job have ended.
FUNCTION_CHECKS := lock,design,bench,coverage

# The layout jobs yield the processor to the bench builds
LAYOUT_NICE := nice -n 10

ci-mutants:
	$(call ci_job,mutants,$(SIGNOFF) run signoff/ddp_top.toml --only mutants -j 10 --out $(BUILD)/ci-mutants)

ci-function:
	$(call ci_job,function,$(SIGNOFF) run signoff/ddp_top.toml --only $(FUNCTION_CHECKS) -j 5 --out $(BUILD)/ci-function)

ci-slice-place:
	$(call ci_job,slice-place,$(LAYOUT_NICE) $(MAKE) -C flow ddp_slice-place)

ci-slice-check: ci-slice-place
	$(call ci_job,slice-check,$(MAKE) -C flow ddp_slice-check)

ci-slice-early: ci-slice-place
	$(call ci_job,slice-early,$(SIGNOFF) run signoff/ddp_slice.toml --early $(BUILD)/ddp_slice/3_place.odb -j 2 --out $(BUILD)/ci-slice-early)

# Scan shift through the chains stitched at placement
ci-slice-scan: ci-slice-place
	$(call ci_job,slice-scan,$(call placed_scan,ddp_slice))

placed_scan = NETLIST_DATABASE=$(BUILD)/$(1)/3_place.odb NETLIST_FILE=$(BUILD)/$(1)/3_place.v \
	  openroad -no_init -no_splash -threads 2 -exit scripts/write_netlist.tcl && \
	  VERIFY_OUT=$(BUILD)/ci-scan scripts/scan_shift_sim.sh $(1) $(BUILD)/$(1)/3_place.v

# The completion partition goes through its floorplan only. Its placement
# held up the top's synthesis by 26 minutes under load, and neither its early
# check nor the top's view of it needs placed cells.
ci-cmpl-floorplan:
	$(call ci_job,cmpl-floorplan,$(LAYOUT_NICE) $(MAKE) -C flow ddp_cmpl-floorplan)

ci-cmpl-early: ci-cmpl-floorplan
	$(call ci_job,cmpl-early,$(SIGNOFF) run signoff/ddp_cmpl.toml --early $(BUILD)/ddp_cmpl/2_floorplan.odb -j 2 --out $(BUILD)/ci-cmpl-early)

# The top synthesizes against abstracts of the placed slice and of the
# completion partition's floorplan. Placement puts tie cells on the
# partition's constant outputs, and the floorplan still has buffers there,
# so port_ties.tcl ties them first. Without ties the top's outputs behind
# them are unconstrained.
CMPL_TIED := $(CURDIR)/$(BUILD)/ci-top/ddp_cmpl_floorplan.odb

ci-top-early: ci-slice-place ci-cmpl-floorplan
	$(call ci_job,top-early,mkdir -p $(BUILD)/ci-top && \
	  TIE_DATABASE=$(BUILD)/ddp_cmpl/2_floorplan.odb TIE_OUTPUT=$(CMPL_TIED) \
	    openroad -no_init -no_splash -threads 2 -exit scripts/port_ties.tcl && \
	  $(MAKE) -C flow/ddp_top synth ddp_cmpl_ODB=$(CMPL_TIED) && \
	  $(SIGNOFF) run signoff/ddp_top.toml --early $(BUILD)/ddp_top/1_2_yosys.v -j 2 --out $(BUILD)/ci-top-early)

# Every level to GDS: the partitions side by side, the slice through its
# timing ECO, then the top through its timing and slew ECO (flow/ddp_top
# fix), whose results stand as the top's final files
layout:
	$(MAKE) -C flow -j 2 ddp_slice-eco ddp_cmpl-eco4
	$(MAKE) -C flow/ddp_top fix

# Timing ECO of the partitions, in the variant eco beside the base
eco:
	$(MAKE) -C flow -j 2 ddp_slice-eco ddp_cmpl-eco4

# Final database of a level
final_odb = $(BUILD)/$(1)/6_final.odb

# Sign-off of every level, then the own scripts. Each step records its
# verdict in build/signoff-steps, and the run goes on past a failed step.
SIGNOFF_DIR   := $(BUILD)/signoff-steps
SIGNOFF_CORES ?= 6
FINAL         := $(BUILD)/signoff/ddp_top $(BUILD)/signoff/ddp_slice $(BUILD)/signoff/ddp_cmpl
SIGNOFF_STEPS := layout run-ddp_slice run-ddp_cmpl run-ddp_top four-state-rtl four-state-netlist \
                 scan-ddp_slice scan-ddp_cmpl scan-ddp_top flat-timing \
                 targets-ddp_slice targets-ddp_cmpl targets-ddp_top \
                 spares-ddp_slice spares-ddp_cmpl spares-ddp_top spares-case verify-cases

signoff:
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(SIGNOFF_DIR)/*.pass $(SIGNOFF_DIR)/*.fail
	-@$(MAKE) --no-print-directory step-layout
	-@$(MAKE) --no-print-directory -k -j 2 step-run-ddp_slice step-run-ddp_cmpl
	-@$(MAKE) --no-print-directory step-run-ddp_top
	-@$(MAKE) --no-print-directory -k $(addprefix step-,$(filter-out layout run-%,$(SIGNOFF_STEPS)))
	@sh scripts/ci_summary.sh $(SIGNOFF_DIR) $(SIGNOFF_STEPS)

define signoff_step
	@echo "signoff: $(1) started"
	@if { $(2) ; } > $(SIGNOFF_DIR)/$(1).log 2>&1; then touch $(SIGNOFF_DIR)/$(1).pass; echo "signoff: $(1) passed"; \
	 else touch $(SIGNOFF_DIR)/$(1).fail; echo "signoff: $(1) failed"; tail -n 20 $(SIGNOFF_DIR)/$(1).log; fi
endef

step-layout:
	$(call signoff_step,layout,$(MAKE) layout)

step-run-%:
	$(call signoff_step,run-$*,$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$*)

step-four-state-rtl:
	$(call signoff_step,four-state-rtl,scripts/four_state_sim.sh rtl)

step-four-state-netlist:
	$(call signoff_step,four-state-netlist,scripts/four_state_sim.sh netlist $(addsuffix /layout/final.v,$(FINAL)))

step-scan-ddp_slice step-scan-ddp_cmpl: step-scan-%:
	$(call signoff_step,scan-$*,scripts/scan_shift_sim.sh $* $(BUILD)/signoff/$*/layout/final.v)

step-scan-ddp_top:
	$(call signoff_step,scan-ddp_top,scripts/scan_shift_sim.sh ddp_top $(addsuffix /layout/final.v,$(FINAL)))

step-flat-timing:
	$(call signoff_step,flat-timing,scripts/flat_timing.sh $(FINAL))

step-targets-%:
	$(call signoff_step,targets-$*,scripts/measure_targets.sh $* $(call final_odb,$*) $(BUILD)/signoff/$*/parasitics)

step-spares-%:
	$(call signoff_step,spares-$*,SPARE_DATABASE=$(call final_odb,$*) SPARE_MAP=$(BUILD)/$*/spare_map.txt openroad -no_init -no_splash -threads 2 -exit scripts/spare_report.tcl)

# The spare report must reject the slice with spares taken out
step-spares-case:
	$(call signoff_step,spares-case,CHECK_SOURCE=$(call final_odb,ddp_slice) \
	  CHECK_DATABASE=$(BUILD)/ddp_slice/missing_spares.odb openroad -no_init -no_splash -threads 2 -exit tests/cases/missing_spares.tcl && \
	  ! SPARE_DATABASE=$(BUILD)/ddp_slice/missing_spares.odb SPARE_MAP=$(BUILD)/ddp_slice/missing_spares_map.txt \
	    openroad -no_init -no_splash -threads 2 -exit scripts/spare_report.tcl)

step-verify-cases:
	$(call signoff_step,verify-cases,scripts/verify_cases.sh $(FINAL) $(BUILD)/ddp_top/3_place.odb)

clean:
	rm -rf $(BUILD)/*

# Revision A1: both patches on a copy of the tree, with the A1 builds linked
# in as its build folder, the benches on it, and the timing reserve of the
# routed A0 slice
.PHONY: a1-rtl a1-bench a1-reserve

A1_TREE  ?= $(BUILD)/a1/tree
A1_BUILD ?= $(BUILD)/a1/build

a1-rtl:
	A1_TREE=$(A1_TREE) A1_BUILD=$(A1_BUILD) eco/a1_tree.sh

# The A1 configurations run from the tree, which holds the patched design
# descriptions, so their build/ paths name the A1 builds
a1-bench: a1-rtl
	@status=0; \
	for level in ddp_slice ddp_top; do \
	  echo "a1-bench: $$level"; \
	  (cd $(A1_TREE) && $(SIGNOFF) run signoff/$${level}_a1.toml --only design,bench -j 2 --out build/bench/$$level) || status=1; \
	done; \
	exit $$status

A1_DATABASE ?= $(call final_odb,ddp_slice)

a1-reserve:
	A1_DATABASE=$(A1_DATABASE) A1_SPEF=$(A1_DATABASE:.odb=.spef) \
	  openroad -no_init -no_splash -threads 2 -exit scripts/a1_reserve.tcl

# Revision A1 logic ECOs on A0's final databases. Each writes its level's
# folder in the A1 builds, where the A1 sign-off and the hand-off read it,
# and the top's ECO links u_cmpl's A0 results and sign-off beside it.
.PHONY: a1-slice-eco a1-top-eco a1-signoff

A1_SLICE_SOURCE ?= $(BUILD)/ddp_slice
A1_TOP_SOURCE   ?= $(BUILD)/ddp_top
A1_CMPL_SOURCE  ?= $(BUILD)/ddp_cmpl
A1_CMPL_SIGNOFF ?= $(BUILD)/signoff/ddp_cmpl

a1-slice-eco: a1-rtl
	A1_TREE=$(A1_TREE) eco/a1_eco.sh ddp_slice $(A1_SLICE_SOURCE) $(A1_BUILD)/ddp_slice

a1-top-eco: a1-rtl
	A1_TREE=$(A1_TREE) A1_CMPL_SOURCE=$(A1_CMPL_SOURCE) A1_CMPL_SIGNOFF=$(A1_CMPL_SIGNOFF) \
	  eco/a1_eco.sh ddp_top $(A1_TOP_SOURCE) $(A1_BUILD)/ddp_top

# Sign-off of A1, the slice before the top, whose level check reads the
# slice's report. Each run goes on past a failure of the other. The lock is
# compared from the checkout, because a run in the tree finds no locked
# files beside it.
a1-signoff:
	$(MAKE) --no-print-directory a1-slice-eco
	$(MAKE) --no-print-directory a1-top-eco
	@status=0; \
	for level in ddp_slice ddp_top; do \
	  echo "a1-signoff: $$level"; \
	  $(SIGNOFF) run signoff/$${level}_a1.toml --only lock --out $(A1_BUILD)/lock/$$level || status=1; \
	  (cd $(A1_TREE) && $(SIGNOFF) run signoff/$${level}_a1.toml -j $(SIGNOFF_CORES) --out build/signoff/$$level) || status=1; \
	done; \
	exit $$status

# Hand-off views of each revision in build/handoff. A1 reads the respin's
# copy of the tree, its builds and its sign-off, and fails until they exist.
.PHONY: handoff

HANDOFF_REVISIONS ?= A0 A1
A0_TREE    ?= .
A0_BUILD   ?= $(BUILD)
A0_SIGNOFF ?= $(BUILD)/signoff
A1_SIGNOFF ?= $(A1_BUILD)/signoff

handoff:
	@status=0; \
	$(foreach revision,$(HANDOFF_REVISIONS),scripts/handoff.sh $(revision) "$($(revision)_TREE)" "$($(revision)_BUILD)" \
	  "$($(revision)_SIGNOFF)" $(BUILD)/handoff/$(revision) || status=1;) \
	exit $$status
