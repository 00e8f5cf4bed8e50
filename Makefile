# Ratlam-FSYNC

SHELL := /bin/bash

include tools/tools.mk
-include flow/flow.mk
include scripts/checks.mk
include scripts/flat.mk
include scripts/antenna.mk
include scripts/handoff.mk
include scripts/power.mk

# Continuous integration

CI_DIR := build/ci
CI_FUNCTION_CHECKS ?= lock,design,bench
CI_TOP_CHECKS ?= lock,design,bench,mutants,coverage
CI_JOBS ?= $(shell nproc)

.PHONY: ci ci-function ci-flow ci-equivalence ci-early ci-floorplan

ci:
	@echo "ci: step 1 of 5, function checks ($(CI_FUNCTION_CHECKS) at both levels, $(CI_TOP_CHECKS) at the top) at $$(date +%T)"
	@$(MAKE) --no-print-directory ci-function
	@echo "ci: step 2 of 5, partition synthesis and layout through global placement at $$(date +%T)"
	@$(MAKE) --no-print-directory ci-flow
	@echo "ci: step 3 of 5, placed partition against its RTL at $$(date +%T)"
	@$(MAKE) --no-print-directory ci-equivalence
	@echo "ci: step 4 of 5, early sign-off of both levels at $$(date +%T)"
	@$(MAKE) --no-print-directory ci-early
	@echo "ci: step 5 of 5, floorplan and scan targets at $$(date +%T)"
	@$(MAKE) --no-print-directory ci-floorplan
	@echo "ci: all steps passed at $$(date +%T)"

# The top's draw of mutants covers the partition's modules too, so
# mutants and coverage run once, at the top
ci-function:
	signoff run signoff/fsync_part.toml -j $(CI_JOBS) --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/part_function
	signoff run signoff/fsync_top.toml -j $(CI_JOBS) --only $(CI_TOP_CHECKS) --out $(CI_DIR)/top_function

# The layout stages stop on an unconstrained endpoint, a constraint that
# matches nothing, a macro out of place and a supply pin off the grid.
ci-flow:
	$(MAKE) synth-part
	$(MAKE) $(FLOW_BUILD)/fsync_part/place.def

ci-equivalence:
	$(MAKE) equivalence-placed

ci-early:
	$(MAKE) synth-top $(part_views)
	signoff run signoff/fsync_part.toml --early $(FLOW_BUILD)/fsync_part/place.def --out $(CI_DIR)/early_part
	signoff run signoff/fsync_top.toml --early $(SYNTH_DIR)/fsync_top/netlist.v --out $(CI_DIR)/early_top

ci-floorplan:
	$(MAKE) $(FLOW_BUILD)/fsync_part/check.rpt
	$(MAKE) flow-check-case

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
  "layout of both levels|$(MAKE) --no-print-directory layout-part layout-top FLOW_THREADS=$(SIGNOFF_JOBS)" \
  "antennas across the partition edge, in the background|rm -f $(ANTENNA_DIR)/*.lyrdb $(ANTENNA_DIR)/*.txt && $(MAKE) --no-print-directory -j 2 $(antenna_layouts_made) antenna-strict antenna-strict-case ANTENNA_THREADS=3" \
  "floorplan targets on the routed layouts|$(MAKE) --no-print-directory layout-check layout-check-case" \
  "feed points up to date|$(MAKE) --no-print-directory power-sources && git diff --exit-code signoff/fsync_top.sources.toml" \
  "sign-off of fsync_part|signoff run signoff/fsync_part.toml -j $(SIGNOFF_CHECK_JOBS) $(SIGNOFF_OPTIONS)" \
  "sign-off of fsync_top|signoff run signoff/fsync_top.toml -j $(SIGNOFF_CHECK_JOBS) $(SIGNOFF_OPTIONS)" \
  "input port loads on sign-off's wires|$(MAKE) --no-print-directory port-loads port-loads-case" \
  "scan shift on the routed netlists|$(MAKE) --no-print-directory scan-shift-part scan-shift-top scan-shift-cases $(routed_netlists)" \
  "four-state reset check on the routed netlists|$(MAKE) --no-print-directory reset-xcheck reset-xcheck-case $(routed_netlists)" \
  "flat timing, clock skew and crossing table|$(MAKE) --no-print-directory flat-timing clock-skew crossing-table flat-check-case FLAT_SOURCE=signoff" \
  "read-back of the top's views|$(MAKE) --no-print-directory view-check view-check-case FLAT_SOURCE=signoff"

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
