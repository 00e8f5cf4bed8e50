# Scan shift and reset X-check

include tools/checks.mk

CHECKS_DIR := build/checks
TOP_LAYOUT_DIR ?= $(FLOW_BUILD)/fsync_top
TOP_SIGNOFF_LEVEL ?= fsync_top
CHECK_TIMEOUT ?= 1800
CHECK_SEED ?= 1
SCAN_PART_NETLIST ?= build/flow/fsync_part/place.v
SCAN_TOP_NETLIST ?= build/flow/fsync_top/place.v
XCHECK_TOP_NETLIST ?= build/synth/fsync_top/netlist.v
XCHECK_PART_NETLIST ?= build/synth/fsync_part/netlist.v
XCHECK_READS ?= no
check_sim ?= $(error no simulator: scripts/checks.mk must include tools/checks.mk)
checks_makefile := $(firstword $(MAKEFILE_LIST))

kit_models := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
kit_srams := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
check_models := $(kit_models)/sg13g2_stdcell.v $(kit_models)/sg13g2_udp.v \
  $(kit_srams)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach size,512x64 512x16 256x64 64x64,$(kit_srams)/RM_IHPSG13_1P_$(size)_c2_bm_bist.v)

.PHONY: scan-shift-part scan-shift-top scan-shift-cases scan-shift-case reset-xcheck reset-xcheck-case

# Write a file list of the kit's models, the netlists and a testbench:
# $(call check_list,DIR,NETLISTS,TESTBENCH)
check_list = printf '%s\n' +define+FUNCTIONAL +incdir+$(1) $(check_models) $(2) $(3) > $(1)/files.f

# Simulate under a time limit, and pass only on the testbench's own summary:
# $(call check_run,TOP,DIR,SUMMARY)
define check_run
	set -o pipefail; /usr/bin/time -f "%e s wall" -o $(2)/time.txt \
	  timeout $(CHECK_TIMEOUT) $(call check_sim,$(1),$(2)/files.f) 2>&1 | tee $(2)/sim.log \
	  || { echo "checks: FAIL simulation in $(2) ended with status $$?"; exit 1; }
	@grep -q "$(3)" $(2)/sim.log || { echo "checks: FAIL no \"$(3)\" in $(2)/sim.log"; exit 1; }
	@echo "checks: simulation in $(2) took $$(cat $(2)/time.txt)"
endef

# Run a target on a bad input, which must fail with the expected message:
# $(call expect_failure,TARGET AND VARIABLES,LOG,MESSAGE)
define expect_failure
	@if $(MAKE) --no-print-directory -f $(checks_makefile) $(1) > $(2) 2>&1; then \
	  echo "checks: FAIL $(2) shows a pass on a bad input"; exit 1; fi
	@grep -m 5 "^[a-z]*: FAIL" $(2)
	@grep -q "$(3)" $(2) || { echo "checks: FAIL no \"$(3)\" in $(2)"; exit 1; }
endef

# Trace the chains, then shift through them: $(call scan_shift,TOP,DIR,NETLISTS,FAULT)
define scan_shift
	@mkdir -p $(2)
	tclsh scripts/scan_shift/chains.tcl -top $(1) -out $(2) $(if $(4),-fault $(4)) $(3)
	$(call check_list,$(2),$$(cat $(2)/netlists.f),scripts/scan_shift/scan_shift_tb.sv)
	$(call check_run,scan_shift_tb,$(2),scan: PASS all)
endef

scan-shift-part:
	$(call scan_shift,fsync_part,$(CHECKS_DIR)/scan_part,$(SCAN_PART_NETLIST))

scan-shift-top:
	$(call scan_shift,fsync_top,$(CHECKS_DIR)/scan_top,$(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST))

# Break a copy of the partition three ways: a cut link, a flop that
# doesn't shift, and a reset bypass held in functional mode
scan-shift-cases:
	@mkdir -p $(CHECKS_DIR)
	$(call expect_failure,scan-shift-case CASE_FAULT=cut,$(CHECKS_DIR)/scan_case_cut.log,chains: FAIL chain)
	$(call expect_failure,scan-shift-case CASE_FAULT=enable,$(CHECKS_DIR)/scan_case_enable.log,scan: FAIL chain)
	$(call expect_failure,scan-shift-case CASE_FAULT=reset,$(CHECKS_DIR)/scan_case_reset.log,scan: FAIL cycle)
	@echo "checks: the scan shift failed all three faulty partitions"

scan-shift-case:
	$(call scan_shift,fsync_part,$(CHECKS_DIR)/scan_case_$(CASE_FAULT),$(SCAN_PART_NETLIST),$(CASE_FAULT))

# With XCHECK_READS=yes the testbench also reads STATUS and ID over APB
# and fails on any unknown bit of apb_prdata
xcheck_files = $(strip $(if $(filter yes,$(XCHECK_READS)),+define+XCHECK_READS) rtl/fsync_pkg.sv $(XCHECK_TOP_NETLIST) $(XCHECK_PART_NETLIST))

reset-xcheck:
	@mkdir -p $(CHECKS_DIR)/xcheck
	$(call check_list,$(CHECKS_DIR)/xcheck,$(xcheck_files),scripts/reset_xcheck/reset_xcheck_tb.sv)
	$(call check_run,reset_xcheck_tb,$(CHECKS_DIR)/xcheck,xcheck: PASS no control output)
	$(if $(filter yes,$(XCHECK_READS)),@grep "^xcheck: PASS apb_prdata" $(CHECKS_DIR)/xcheck/sim.log)

# Take the reset off one bit of the partitions' record queue tail
reset-xcheck-case:
	tclsh scripts/reset_xcheck/remove_reset.tcl $(XCHECK_PART_NETLIST) 'u_peak.u_table.queue_tail[0]' \
	  $(CHECKS_DIR)/xcheck_case/fsync_part.v
	$(call expect_failure,reset-xcheck CHECKS_DIR=$(CHECKS_DIR)/xcheck_case \
	  XCHECK_PART_NETLIST=$(CHECKS_DIR)/xcheck_case/fsync_part.v,$(CHECKS_DIR)/xcheck_case.log,xcheck: FAIL u_part0.hyp_valid unknown)
	@echo "checks: the X-check failed the partition with a reset removed"

# Input port loads of the routed top, on sign-off's slow-corner wires
LOADS_LIMIT_FF ?= 50
LOADS_NETLIST ?= $(TOP_LAYOUT_DIR)/final.v
LOADS_SPEF ?= build/signoff/$(TOP_SIGNOFF_LEVEL)/parasitics/slow_1p08V_125C.spef
LOADS_PART_VIEW ?= build/flow/fsync_part/fsync_part_slow.lib
loads_env = LOADS_LIMIT_FF=$(LOADS_LIMIT_FF) LOADS_NETLIST=$(LOADS_NETLIST) LOADS_PART_VIEW=$(LOADS_PART_VIEW)

.PHONY: port-loads port-loads-case
port-loads:
	@mkdir -p $(CHECKS_DIR)/loads
	$(loads_env) LOADS_SPEF=$(LOADS_SPEF) LOADS_REPORT=$(CHECKS_DIR)/loads/loads.tsv \
	  sta -no_init -no_splash -exit scripts/port_loads/loads.tcl 2>&1 | tee $(CHECKS_DIR)/loads/loads.log | grep "^loads:"
	@grep -q "^loads: PASS" $(CHECKS_DIR)/loads/loads.log

# Give one sample port 100 times its wire, which must fail
port-loads-case:
	@mkdir -p $(CHECKS_DIR)/loads_case
	python3 scripts/port_loads/heavy_net.py --spef $(LOADS_SPEF) --net 'smp0_data[0]' --factor 100 \
	  --out $(CHECKS_DIR)/loads_case/heavy.spef
	@if $(loads_env) LOADS_SPEF=$(CHECKS_DIR)/loads_case/heavy.spef LOADS_REPORT=$(CHECKS_DIR)/loads_case/loads.tsv \
	    sta -no_init -no_splash -exit scripts/port_loads/loads.tcl > $(CHECKS_DIR)/loads_case/loads.log 2>&1; then \
	  echo "checks: FAIL the port load check passed a heavy sample port"; exit 1; fi
	@grep "^loads: FAIL" $(CHECKS_DIR)/loads_case/loads.log
	@grep -q "^loads: FAIL smp0_data\[0\] loads" $(CHECKS_DIR)/loads_case/loads.log || { echo "checks: FAIL the heavy port was not named"; exit 1; }
	@echo "checks: the port load check failed the heavy sample port"

# Clock uncertainty at the SRAM inputs, in both modes of both levels
UNC_PART_NETLIST ?= build/synth/fsync_part/netlist.v
UNC_TOP_NETLIST ?= build/synth/fsync_top/netlist.v
UNC_PART_VIEW ?= build/flow/fsync_part/fsync_part_slow.lib
UNC_PART_LIMITS ?= signoff/fsync_part.limits.toml
UNC_TOP_LIMITS ?= signoff/fsync_top.limits.toml
UNC_LEVELS ?= fsync_part fsync_top
unc_netlist = $(if $(filter fsync_part,$(1)),$(UNC_PART_NETLIST),$(UNC_TOP_NETLIST))
unc_limits = $(if $(filter fsync_part,$(1)),$(UNC_PART_LIMITS),$(UNC_TOP_LIMITS))
unc_views = $(if $(filter fsync_top,$(1)),$(UNC_PART_VIEW))

# Check one level and mode: $(call unc_check,LEVEL,SDC,REPORT)
unc_check = UNC_LEVEL=$(1) UNC_NETLIST=$(call unc_netlist,$(1)) UNC_VIEWS="$(call unc_views,$(1))" UNC_SDC=$(2) \
  UNC_LIMITS=$(call unc_limits,$(1)) UNC_REPORT=$(3) sta -no_init -no_splash -exit scripts/uncertainty/check.tcl

.PHONY: uncertainty-check uncertainty-check-case
uncertainty-check:
	@mkdir -p $(CHECKS_DIR)/uncertainty
	@status=0; for level in $(UNC_LEVELS); do for mode in func shift; do \
	  log=$(CHECKS_DIR)/uncertainty/$$level.$$mode.log; \
	  $(MAKE) --no-print-directory -s -f $(checks_makefile) uncertainty-one UNC_ONE_LEVEL=$$level \
	    UNC_ONE_SDC=constraints/$$level.$$mode.sdc UNC_ONE_REPORT=$(CHECKS_DIR)/uncertainty/$$level.$$mode.tsv > $$log 2>&1 || status=1; \
	  grep "^uncertainty:" $$log || { echo "uncertainty: FAIL no result in $$log"; status=1; }; \
	done; done; exit $$status

.PHONY: uncertainty-one
uncertainty-one:
	$(call unc_check,$(UNC_ONE_LEVEL),$(UNC_ONE_SDC),$(UNC_ONE_REPORT))

# A hold-only uncertainty at the SRAM clock pins must fail the setup checks
unc_case_message := uncertainty: FAIL u_history.u_sram_a.u_macro/A_ADDR\[0\] max check takes 0.0 ns against 0.26 ns
uncertainty-check-case:
	@mkdir -p $(CHECKS_DIR)/uncertainty_case
	$(call expect_failure,uncertainty-one UNC_ONE_LEVEL=fsync_part UNC_ONE_SDC=tests/cases/sram_hold_only/fsync_part.func.sdc \
	  UNC_ONE_REPORT=$(CHECKS_DIR)/uncertainty_case/fsync_part.tsv,$(CHECKS_DIR)/uncertainty_case/check.log,$(unc_case_message))
	@echo "checks: the uncertainty check failed the hold-only SRAM pin uncertainty"
