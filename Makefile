# Mammatus-DDP

SIGNOFF  ?= signoff
CORES    ?= 8
BUILD    := build
CI_DIR   := $(BUILD)/ci

.PHONY: all model bench function flow place top-place check ci clean

all: function place

# Protocol models (outside CI)
model:
	$(MAKE) -C model model

# Testbench on the RTL, through the sign-off command
bench:
	$(SIGNOFF) run signoff/ddp_top.toml --only design,bench --out $(BUILD)/bench

# Lock, design rules, bench and mutants
function:
	$(SIGNOFF) run signoff/ddp_top.toml --only lock,design,bench,mutants -j $(CORES) --out $(BUILD)/function

# Partitions through placement, then the top
place:
	$(MAKE) -C flow all

top-place:
	$(MAKE) -C flow/ddp_top place

# Floorplan and scan targets of the placed partitions
check:
	$(MAKE) -C flow ddp_slice-check ddp_cmpl-check

# Continuous integration: each job records its verdict in build/ci
CI_JOBS := function slice-place slice-check slice-early cmpl-place cmpl-early top-early

ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/*.pass $(CI_DIR)/*.fail
	-@$(MAKE) --no-print-directory -k -j 4 $(addprefix ci-,$(CI_JOBS))
	@sh scripts/ci_summary.sh $(CI_DIR) $(CI_JOBS)

define ci_job
	@echo "ci: $(1) started"
	@if { $(2) ; } > $(CI_DIR)/$(1).log 2>&1; then touch $(CI_DIR)/$(1).pass; echo "ci: $(1) passed"; \
	 else touch $(CI_DIR)/$(1).fail; echo "ci: $(1) failed"; tail -n 40 $(CI_DIR)/$(1).log; fi
endef

FUNCTION_CHECKS := lock,design,bench,mutants

ci-function:
	$(call ci_job,function,$(SIGNOFF) run signoff/ddp_top.toml --only $(FUNCTION_CHECKS) -j 6 --out $(BUILD)/ci-function)

ci-slice-place:
	$(call ci_job,slice-place,$(MAKE) -C flow ddp_slice-place)

ci-slice-check: ci-slice-place
	$(call ci_job,slice-check,$(MAKE) -C flow ddp_slice-check)

ci-slice-early: ci-slice-place
	$(call ci_job,slice-early,$(SIGNOFF) run signoff/ddp_slice.toml --early $(BUILD)/ddp_slice/3_place.odb --out $(BUILD)/ci-slice-early)

ci-cmpl-place:
	$(call ci_job,cmpl-place,$(MAKE) -C flow ddp_cmpl-place)

ci-cmpl-early: ci-cmpl-place
	$(call ci_job,cmpl-early,$(SIGNOFF) run signoff/ddp_cmpl.toml --early $(BUILD)/ddp_cmpl/3_place.odb --out $(BUILD)/ci-cmpl-early)

# The top synthesizes against abstracts of the placed partitions
ci-top-early: ci-slice-place ci-cmpl-place
	$(call ci_job,top-early,$(MAKE) -C flow/ddp_top synth && $(SIGNOFF) run signoff/ddp_top.toml --early $(BUILD)/ddp_top/1_2_yosys.v --out $(BUILD)/ci-top-early)

clean:
	rm -rf $(BUILD)/*
