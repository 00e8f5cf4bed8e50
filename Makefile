# Ratlam-FSYNC

SHELL := /bin/bash

include tools/tools.mk
-include flow/flow.mk
-include flow/eco.mk
include tools/eco.mk
include scripts/checks.mk
include scripts/flat.mk
include scripts/antenna.mk
include scripts/handoff.mk
include scripts/power.mk
include scripts/eco.mk

# Continuous integration

CI_DIR := build/ci
CI_FUNCTION_CHECKS ?= lock,design,bench
CI_TOP_CHECKS ?= lock,design,bench,coverage
CI_MUTANT_CHECKS ?= mutants
CI_JOBS ?= $(shell nproc)
CI_TAIL ?= 40

# Split the cores between two lanes. The top's mutant check takes all but
# a quarter of them (at least one), because it makes the longest step and
# scales with the cores. The other steps, the top's bench and coverage
# among them, follow one another on the rest, so no two of them race on the
# flow's input sums.
ci_side_jobs := $(shell echo $$(( $(CI_JOBS) / 4 > 1 ? $(CI_JOBS) / 4 : 1 )))
ci_top_jobs := $(shell echo $$(( $(CI_JOBS) - $(ci_side_jobs) > 1 ? $(CI_JOBS) - $(ci_side_jobs) : 1 )))
ci_make := --no-print-directory -j1 --no-keep-going THREADS=$(ci_side_jobs) FLOW_THREADS=$(ci_side_jobs)
ci_side := ci-flow ci-floorplan ci-equivalence ci-early ci-function-part ci-function-top ci-function-eco

.PHONY: ci ci-case ci-function ci-function-part ci-function-top ci-function-eco ci-mutants-top ci-flow ci-floorplan ci-equivalence ci-early

# Run the top's mutant check in the background beside the other steps,
# cheap layout checks first. Each lane runs its own make, one job at a time.
ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/*.result
	@echo "ci: started at $$(date +%T) on $(CI_JOBS) cores, $(ci_top_jobs) for the top's mutant check and $(ci_side_jobs) for the other steps"
	@status=0; \
	$(MAKE) --no-print-directory -j1 ci-mutants-top & top=$$!; \
	$(MAKE) --no-print-directory -j1 --keep-going $(ci_side) || status=1; \
	wait $$top || status=1; \
	for step in ci-mutants-top $(ci_side); do \
	  if [ -f $(CI_DIR)/$$step.result ]; then cat $(CI_DIR)/$$step.result; else echo "ci: $$step did not run"; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "ci: FAIL at $$(date +%T), see the steps above"; exit 1; fi; \
	echo "ci: all steps passed at $$(date +%T)"

# Run a step into its own log, with its start and end, and print the end
# of the log if it fails: $(call ci_step,COMMANDS)
define ci_step
	@mkdir -p $(CI_DIR)
	@echo "ci: $@ started at $$(date +%T)"
	@start=$$(date +%s); begin=$$(date +%T); \
	if ( $(1) ) > $(CI_DIR)/$@.log 2>&1; then \
	  echo "ci: $@ passed in $$(( $$(date +%s) - start )) s, $$begin to $$(date +%T)" | tee $(CI_DIR)/$@.result; \
	else \
	  echo "ci: FAIL $@ after $$(( $$(date +%s) - start )) s, $$begin to $$(date +%T)" | tee $(CI_DIR)/$@.result; \
	  tail -n $(CI_TAIL) $(CI_DIR)/$@.log | sed 's/^/$@| /'; \
	  echo "ci: the whole log of $@ is $(CI_DIR)/$@.log"; exit 1; \
	fi
endef

# The top's draw of mutants covers the partition's modules too, so
# mutants and coverage run once, at the top
ci-function: ci-function-part ci-function-top ci-mutants-top

ci-function-part:
	$(call ci_step,signoff run signoff/fsync_part.toml -j $(ci_side_jobs) --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/part_function)

ci-function-top:
	$(call ci_step,signoff run signoff/fsync_top.toml -j $(ci_side_jobs) --only $(CI_TOP_CHECKS) --out $(CI_DIR)/top_function)

# The ECO's patched copy of the RTL, bench and model, with the same checks
ci-function-eco:
	$(call ci_step,$(MAKE) --no-print-directory eco-copy && signoff run signoff/fsync_top_eco.toml -j $(ci_side_jobs) --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/eco_function)

ci-mutants-top:
	$(call ci_step,signoff run signoff/fsync_top.toml -j $(ci_top_jobs) --only $(CI_MUTANT_CHECKS) --out $(CI_DIR)/top_mutants)

# The layout stages stop on an unconstrained endpoint, a constraint that
# matches nothing, a macro out of place and a supply pin off the grid.
ci-flow:
	$(call ci_step,$(MAKE) $(ci_make) synth-part && $(MAKE) $(ci_make) $(FLOW_BUILD)/fsync_part/place.def)

ci-equivalence: ci-flow
	$(call ci_step,$(MAKE) $(ci_make) equivalence-placed)

# The top's early run reads the partition's views, which need its routed layout
ci-early: ci-flow
	$(call ci_step,$(MAKE) $(ci_make) synth-top $(part_views) \
	  && signoff run signoff/fsync_part.toml -j $(ci_side_jobs) --early $(FLOW_BUILD)/fsync_part/place.def --out $(CI_DIR)/early_part \
	  && signoff run signoff/fsync_top.toml -j $(ci_side_jobs) --early $(SYNTH_DIR)/fsync_top/netlist.v --out $(CI_DIR)/early_top \
	  && $(MAKE) --no-print-directory uncertainty-check UNC_LEVELS=fsync_top)

ci-floorplan: ci-flow
	$(call ci_step,$(MAKE) $(ci_make) $(FLOW_BUILD)/fsync_part/check.rpt && $(MAKE) $(ci_make) flow-check-case \
	  && $(MAKE) $(ci_make) uncertainty-check uncertainty-check-case UNC_LEVELS=fsync_part)

# The parallel run must fail when one lane fails, show that step's log and
# still finish the other lane. The top's checks are given a name that the
# sign-off command refuses, and the partition's run only its lock check.
ci_case_dir := $(CI_DIR)/case
ci-case:
	@rm -rf $(ci_case_dir) && mkdir -p $(ci_case_dir)
	@if $(MAKE) --no-print-directory ci CI_DIR=$(ci_case_dir) ci_side=ci-function-part \
	    CI_FUNCTION_CHECKS=lock CI_MUTANT_CHECKS=lock,no_such_check > $(ci_case_dir)/ci.log 2>&1; then \
	  echo "ci: FAIL make ci passed with a failing step"; exit 1; fi
	@for line in "ci: FAIL ci-mutants-top" "ci-mutants-top| SIGNOFF ERROR" "ci: ci-function-part passed" "ci: FAIL at "; do \
	  grep -qF -- "$$line" $(ci_case_dir)/ci.log || { echo "ci: FAIL no \"$$line\" in $(ci_case_dir)/ci.log"; exit 1; }; \
	done
	@grep "^ci: " $(ci_case_dir)/ci.log
	@echo "ci: make ci failed on the failing step and finished the other lane"

# Sign-off of both levels from the committed sources, then the project's
# own checks. Every step runs, and the target fails at the end if any did.
# The layout's thread count is pinned, since the layout repeats exactly only
# at a fixed count; the sign-off checks run side by side on more cores.
SIGNOFF_JOBS ?= 8
SIGNOFF_CHECK_JOBS ?= 12
SIGNOFF_OPTIONS ?=
routed_netlists := SCAN_PART_NETLIST=$(FLOW_BUILD)/fsync_part/final.v SCAN_TOP_NETLIST=$(FLOW_BUILD)/fsync_top/final.v \
  XCHECK_PART_NETLIST=$(FLOW_BUILD)/fsync_part/final.v XCHECK_TOP_NETLIST=$(FLOW_BUILD)/fsync_top/final.v
signoff_steps := \
  "layout of both levels and the ECO|$(MAKE) --no-print-directory layout-part layout-top eco FLOW_THREADS=$(SIGNOFF_JOBS)" \
  "antennas across the partition edge, in the background|rm -f $(ANTENNA_DIR)/*.lyrdb $(ANTENNA_DIR)/*.txt && $(MAKE) --no-print-directory -j 2 $(antenna_layouts_made) antenna-strict antenna-strict-case ANTENNA_THREADS=3" \
  "floorplan targets on the routed layouts|$(MAKE) --no-print-directory layout-check layout-check-case" \
  "feed points up to date|$(MAKE) --no-print-directory power-sources && git diff --exit-code signoff/fsync_top.sources.toml" \
  "sign-off of fsync_part|signoff run signoff/fsync_part.toml -j $(SIGNOFF_CHECK_JOBS) $(SIGNOFF_OPTIONS)" \
  "sign-off of fsync_top|signoff run signoff/fsync_top.toml -j $(SIGNOFF_CHECK_JOBS) $(SIGNOFF_OPTIONS)" \
  "sign-off of fsync_top_eco|signoff run signoff/fsync_top_eco.toml -j $(SIGNOFF_CHECK_JOBS) $(SIGNOFF_OPTIONS)" \
  "input port loads on sign-off's wires|$(MAKE) --no-print-directory port-loads port-loads-case" \
  "scan shift on the routed netlists|$(MAKE) --no-print-directory scan-shift-part scan-shift-top scan-shift-cases $(routed_netlists)" \
  "four-state reset check on the routed netlists|$(MAKE) --no-print-directory reset-xcheck reset-xcheck-case $(routed_netlists)" \
  "flat timing, clock skew and crossing table|$(MAKE) --no-print-directory flat-timing clock-skew crossing-table flat-check-case FLAT_SOURCE=signoff" \
  "read-back of the top's views|$(MAKE) --no-print-directory view-check view-check-case FLAT_SOURCE=signoff" \
  "SRAM input uncertainty on the routed netlists|$(MAKE) --no-print-directory uncertainty-check uncertainty-check-case UNC_PART_NETLIST=$(FLOW_BUILD)/fsync_part/final.v UNC_TOP_NETLIST=$(FLOW_BUILD)/fsync_top/final.v" \
  "own checks on the ECO'd top|$(MAKE) --no-print-directory eco-checks" \
  "new paths of the ECO|$(MAKE) --no-print-directory eco-paths"

.PHONY: signoff
signoff:
	@failed=""; step=0; total=0; mkdir -p $(ANTENNA_DIR); \
	for entry in $(signoff_steps); do total=$$((total + 1)); done; \
	for entry in $(signoff_steps); do \
	  step=$$((step + 1)); name="$${entry%%|*}"; command="$${entry#*|}"; \
	  echo "signoff: step $$step of $$total, $$name, at $$(date +%T)"; \
	  case "$$name" in \
	    *"in the background") background=$$step; bash -c "$$command" > $(ANTENNA_DIR)/signoff_step.log 2>&1 & pid=$$! ;; \
	    *) bash -c "set -o pipefail; $$command" || { echo "signoff: FAIL step $$step, $$name"; failed="$$failed $$step"; } ;; \
	  esac; \
	done; \
	echo "signoff: waiting for step $$background at $$(date +%T)"; \
	if wait $$pid; then grep "^antenna" $(ANTENNA_DIR)/signoff_step.log; \
	else tail -20 $(ANTENNA_DIR)/signoff_step.log; echo "signoff: FAIL step $$background"; failed="$$failed $$background"; fi; \
	if [ -n "$$failed" ]; then echo "signoff: failed steps:$$failed"; exit 1; fi; \
	echo "signoff: every step passed at $$(date +%T)"

# Supply feed points of the top, from its routed DEF
.PHONY: power-sources
power-sources: $(FLOW_BUILD)/fsync_top/final.def
	python3 scripts/power_sources.py $< signoff/fsync_top.sources.toml
