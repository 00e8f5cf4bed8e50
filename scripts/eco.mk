# Own checks of the ECO'd top

ECO_NAME ?= queue_full
ECO_BUILD := build/eco/$(ECO_NAME)
ECO_TOP_LAYOUT ?= $(ECO_BUILD)/flow/fsync_top
ECO_SIGNOFF_LEVEL ?= fsync_top_eco
ECO_CHECKS_DIR ?= $(ECO_BUILD)/checks
ECO_HANDOFF_DIR ?= $(ECO_BUILD)/handoff
ECO_TABLE_DOC ?= doc/crossing_table_$(ECO_NAME).rst
ECO_TABLE_TITLE ?= Crossing table of the $(subst _,-,$(ECO_NAME)) ECO

# What the bad cases break: the first flop of the new STATUS synchronizer,
# the STATUS bit that it drives, and an input that the read path decodes.
# The first flop is taken because the second one's data input is its own
# scan input, so that a scan enable held low there would go unseen.
ECO_SYNC_FLOP ?= u_regs.u_queue_full_sync.stage_1
ECO_STATUS_BIT ?= 3
ECO_SDC_CASE_PORT ?= apb_psel

eco_signoff := $(FLAT_SIGNOFF_DIR)/$(ECO_SIGNOFF_LEVEL)
eco_make := $(MAKE) --no-print-directory TOP_LAYOUT_DIR=$(ECO_TOP_LAYOUT) TOP_SIGNOFF_LEVEL=$(ECO_SIGNOFF_LEVEL)
eco_part_netlist := $(FLOW_BUILD)/fsync_part/final.v

# The partition's files are taken as made, so that no check of the ECO
# revisits the partition's layout stages
eco_part_made := $(foreach file,$(part)/final.gds $(part_views),-o $(file))

eco_inputs := $(foreach file,final.def final.odb final.v final.gds fsync_top.lef fsync_top_slow.lib fsync_top_fast.lib,$(ECO_TOP_LAYOUT)/$(file)) \
  $(eco_signoff)/layout/final.v $(eco_signoff)/layout/final.odb \
  $(foreach corner,slow fast,$(eco_signoff)/parasitics/$(flat_signoff_corner_$(corner)).spef) \
  $(eco_part_netlist) $(part)/final.gds $(part)/fsync_part.lef

.PHONY: eco-checks eco-inputs eco-scan-shift eco-scan-shift-case eco-reset-xcheck eco-reset-xcheck-case eco-flat \
  eco-layout-check eco-layout-check-case eco-uncertainty eco-port-loads eco-antenna eco-view-check eco-handoff-sdc eco-handoff-sdc-check eco-handoff

# Every check with its bad case, one after another, each into its own
# folder under ECO_CHECKS_DIR. The target fails at the end if any step did.
eco_steps := \
  "scan shift through every chain|eco-scan-shift" \
  "four-state reset check with register reads|eco-reset-xcheck" \
  "flat timing, clock skew and crossing table|eco-flat" \
  "floorplan targets on the routed top|eco-layout-check" \
  "input port loads on sign-off's wires|eco-port-loads" \
  "antennas across the partition edge|eco-antenna" \
  "read-back of the top's views|eco-view-check" \
  "SRAM input uncertainty|eco-uncertainty" \
  "plain hand-off SDC|eco-handoff-sdc-check"

eco-checks: eco-inputs
	@failed=""; step=0; total=0; \
	for entry in $(eco_steps); do total=$$((total + 1)); done; \
	for entry in $(eco_steps); do \
	  step=$$((step + 1)); name="$${entry%%|*}"; target="$${entry#*|}"; \
	  echo "eco: step $$step of $$total, $$name, at $$(date +%T)"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$target; then \
	    echo "eco: step $$step passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    echo "eco: FAIL step $$step, $$name, after $$(( $$(date +%s) - start )) s"; failed="$$failed $$step"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "eco: failed steps:$$failed"; exit 1; fi; \
	echo "eco: every check of $(ECO_NAME) passed at $$(date +%T)"

# Stop at once on a missing layout or sign-off file of the ECO'd top
eco-inputs:
	@for file in $(eco_inputs); do \
	  [ -s "$$file" ] || { echo "eco: FAIL missing $$file"; exit 1; }; \
	done
	@echo "eco: top from $(ECO_TOP_LAYOUT), sign-off files from $(eco_signoff)"

# Scan shift

eco_scan := CHECKS_DIR=$(ECO_CHECKS_DIR)/checks SCAN_TOP_NETLIST=$(ECO_TOP_LAYOUT)/final.v SCAN_PART_NETLIST=$(eco_part_netlist)

# Break the ECO'd top three ways: the link into the new synchronizer, its
# scan enable, and the top's reset bypass held in functional mode
eco-scan-shift:
	$(eco_make) $(eco_scan) scan-shift-top
	@mkdir -p $(ECO_CHECKS_DIR)/checks
	$(call expect_failure,eco-scan-shift-case $(eco_scan) CASE_FAULT=cut,$(ECO_CHECKS_DIR)/checks/scan_case_cut.log,chains: FAIL chain)
	$(call expect_failure,eco-scan-shift-case $(eco_scan) CASE_FAULT=enable,$(ECO_CHECKS_DIR)/checks/scan_case_enable.log,scan: FAIL chain)
	$(call expect_failure,eco-scan-shift-case $(eco_scan) CASE_FAULT=reset,$(ECO_CHECKS_DIR)/checks/scan_case_reset.log,scan: FAIL cycle)
	@echo "eco: the scan shift failed all three faulty tops"

eco-scan-shift-case:
	$(call scan_shift,fsync_top,$(CHECKS_DIR)/scan_case_$(CASE_FAULT),$(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST),$(CASE_FAULT) -at $(ECO_SYNC_FLOP))

# Reset X-check, with STATUS and ID read after the resets

eco_xcheck := CHECKS_DIR=$(ECO_CHECKS_DIR)/checks XCHECK_TOP_NETLIST=$(ECO_TOP_LAYOUT)/final.v \
  XCHECK_PART_NETLIST=$(eco_part_netlist) XCHECK_READS=yes

eco-reset-xcheck:
	$(eco_make) $(eco_xcheck) reset-xcheck
	$(eco_make) $(eco_xcheck) eco-reset-xcheck-case

# Leave the data input of the new synchronizer's first flop open, so that
# its STATUS bit reads unknown
eco-reset-xcheck-case:
	tclsh scripts/reset_xcheck/open_pin.tcl $(XCHECK_TOP_NETLIST) $(ECO_SYNC_FLOP) D $(CHECKS_DIR)/xcheck_open/fsync_top.v
	$(call expect_failure,reset-xcheck CHECKS_DIR=$(CHECKS_DIR)/xcheck_open \
	  XCHECK_TOP_NETLIST=$(CHECKS_DIR)/xcheck_open/fsync_top.v,$(CHECKS_DIR)/xcheck_open.log,xcheck: FAIL STATUS bit $(ECO_STATUS_BIT) unknown)
	@echo "eco: the X-check failed the top with the synchronizer's input open"

# Flat timing, skew, insertion and the crossing table, which goes to a page
# of its own beside the base top's

eco_flat := FLAT_SOURCE=signoff FLAT_DIR=$(ECO_CHECKS_DIR)/flat FLAT_TABLE_DOC=$(ECO_TABLE_DOC)

eco-flat:
	FLAT_TABLE_TITLE="$(ECO_TABLE_TITLE)" FLAT_TABLE_TARGET="make eco-checks" \
	  $(eco_make) $(eco_flat) flat-timing clock-skew crossing-table flat-check-case

# Floorplan targets

eco_layout_dir := $(ECO_CHECKS_DIR)/layout

eco-layout-check:
	@mkdir -p $(eco_layout_dir)
	rm -f $(eco_layout_dir)/final_check.rpt
	CHECK_LEVEL=fsync_top CHECK_ROUTED=1 CHECK_DEF=$(ECO_TOP_LAYOUT)/final.def CHECK_REPORT=$(eco_layout_dir)/final_check.rpt.new \
	  FLOW_OUT=$(eco_layout_dir) FLOW_PART_DIR=$(part) FLOW_THREADS=$(FLOW_THREADS) \
	  $(call pnr_run,scripts/check_floorplan.tcl,$(eco_layout_dir)/final_check.log)
	mv $(eco_layout_dir)/final_check.rpt.new $(eco_layout_dir)/final_check.rpt
	$(MAKE) --no-print-directory eco-layout-check-case

# A second cell on a sample net of the ECO'd top must fail
eco_sample_case := $(eco_layout_dir)/sample_cell
eco-layout-check-case:
	@mkdir -p $(eco_sample_case)
	CASE_ODB=$(ECO_TOP_LAYOUT)/final.odb CASE_DEF=$(eco_sample_case)/final.def FLOW_THREADS=$(FLOW_THREADS) \
	  $(call pnr_run,tests/cases/sample_cell/insert.tcl,$(eco_sample_case)/insert.log)
	@if CHECK_LEVEL=fsync_top CHECK_DEF=$(eco_sample_case)/final.def CHECK_REPORT=$(eco_sample_case)/check.rpt \
	    FLOW_OUT=$(eco_sample_case) FLOW_PART_DIR=$(part) FLOW_THREADS=$(FLOW_THREADS) \
	    $(call pnr_run,scripts/check_floorplan.tcl,$(eco_sample_case)/check.log); then \
	  echo "eco: the routed top check passed a top with a second cell on a sample net"; exit 1; fi
	@while read -r fault; do \
	  grep -qF -- "$$fault" $(eco_sample_case)/check.rpt || { echo "eco: the check missed: $$fault"; exit 1; }; \
	done < tests/cases/sample_cell/expected.txt
	@echo "eco: the routed top check failed the top with a second cell on a sample net"

# Input port loads

eco-port-loads:
	$(eco_make) CHECKS_DIR=$(ECO_CHECKS_DIR)/checks port-loads port-loads-case

# Antennas of the ECO'd top. The partition's GDS is unchanged, so its
# result of the base run stands.
eco-antenna:
	$(eco_make) $(eco_part_made) ANTENNA_DIR=$(ECO_CHECKS_DIR)/antenna ANTENNA_LEVELS=fsync_top antenna-strict antenna-strict-case

# Read-back of the views, against the flat sessions of eco-flat

eco-view-check:
	$(eco_make) $(eco_flat) VIEW_DIR=$(ECO_CHECKS_DIR)/views view-check view-check-case

# SRAM input uncertainty on the ECO'd top, against its own limits
eco-uncertainty:
	$(eco_make) CHECKS_DIR=$(ECO_CHECKS_DIR)/checks UNC_LEVELS=fsync_top UNC_TOP_NETLIST=$(ECO_TOP_LAYOUT)/final.v \
	  UNC_TOP_LIMITS=signoff/$(ECO_SIGNOFF_LEVEL).limits.toml uncertainty-check

# Plain hand-off SDC. The bad case moves a budget of the top, whose
# constraints the ECO leaves as they are.
eco_sdc := HANDOFF_SDC_DIR=$(ECO_CHECKS_DIR)/handoff_sdc

eco-handoff-sdc:
	$(eco_make) $(eco_sdc) handoff-sdc

eco-handoff-sdc-check:
	$(eco_make) $(eco_sdc) handoff-sdc handoff-sdc-case SDC_CASE_SESSION=fsync_top.func.slow SDC_CASE_PORT=$(ECO_SDC_CASE_PORT)

# Hand-off of the ECO'd top with the unchanged partition, and the ECO's
# crossing table in place of the base top's
eco-handoff: layout-part eco-handoff-sdc
	$(PYTHON_EXE) scripts/handoff/gather.py --out $(ECO_HANDOFF_DIR) --flow $(FLOW_BUILD) --signoff $(HANDOFF_SIGNOFF_DIR) \
	  --layout fsync_top=$(ECO_TOP_LAYOUT) --run fsync_top=$(ECO_SIGNOFF_LEVEL) \
	  --slow $(flat_signoff_corner_slow) --fast $(flat_signoff_corner_fast) --sdc $(ECO_CHECKS_DIR)/handoff_sdc \
	  --docs $(filter-out doc/crossing_table.rst,$(HANDOFF_DOCS)) $(ECO_TABLE_DOC)
