# Flat timing, clock skew and crossing table

FLAT_THREADS ?= 4
FLAT_DIR := build/flat
FLAT_SOURCE ?= signoff
FLAT_PART_SOURCE ?= $(FLAT_SOURCE)
FLAT_TOP_SOURCE ?= $(FLAT_SOURCE)
FLAT_MIN_SLACK ?= 0.0
FLAT_MAX_SKEW ?= 0.6
FLAT_MAX_LATENCY ?= 5.1
FLAT_SESSION_LIMIT ?= 1800

flat_scripts := scripts/flat_timing
flat_timer := sta -no_init -no_splash -threads $(FLAT_THREADS) -exit
flat_limits := FLAT_MIN_SLACK=$(FLAT_MIN_SLACK) FLAT_MAX_SKEW=$(FLAT_MAX_SKEW) FLAT_MAX_LATENCY=$(FLAT_MAX_LATENCY)

# Netlist and parasitics of a level from each source:
# $(call flat_netlist_SOURCE,LEVEL) and $(call flat_spef_SOURCE,LEVEL,CORNER)
# The top's layout folder and sign-off run follow TOP_LAYOUT_DIR and
# TOP_SIGNOFF_LEVEL, while its module stays fsync_top.
FLAT_SIGNOFF_DIR ?= build/signoff
flat_signoff_corner_slow := slow_1p08V_125C
flat_signoff_corner_fast := fast_1p32V_m40C
flat_signoff_level_fsync_part := fsync_part
flat_signoff_level_fsync_top = $(TOP_SIGNOFF_LEVEL)
flat_layout_fsync_part := build/flow/fsync_part
flat_layout_fsync_top = $(TOP_LAYOUT_DIR)
flat_netlist_signoff = $(FLAT_SIGNOFF_DIR)/$(flat_signoff_level_$(1))/layout/final.v
flat_spef_signoff = $(FLAT_SIGNOFF_DIR)/$(flat_signoff_level_$(1))/parasitics/$(flat_signoff_corner_$(2)).spef
flat_netlist_flow = $(flat_layout_$(1))/final.v
flat_spef_flow = $(flat_layout_$(1))/final.spef
flat_level_source_fsync_part := $(FLAT_PART_SOURCE)
flat_level_source_fsync_top := $(FLAT_TOP_SOURCE)

flat_name := $(if $(filter-out $(FLAT_PART_SOURCE),$(FLAT_TOP_SOURCE)),$(FLAT_PART_SOURCE)-$(FLAT_TOP_SOURCE),$(FLAT_TOP_SOURCE))
flat_run := $(FLAT_DIR)/$(flat_name)
flat_copies := $(flat_run)/inputs
FLAT_TABLE_DOC ?= $(if $(filter signoff,$(flat_name)),doc/crossing_table.rst)

# Original files of a level, netlist first: $(call flat_originals,LEVEL)
flat_originals = $(call flat_netlist_$(flat_level_source_$(1)),$(1)) \
  $(call flat_spef_$(flat_level_source_$(1)),$(1),slow) $(call flat_spef_$(flat_level_source_$(1)),$(1),fast)

# Session environment for a mode and a corner: $(call flat_session,MODE,CORNER,OUT)
flat_session = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) FLAT_SOURCE=$(flat_name) \
  FLAT_TOP=fsync_top FLAT_SDC=constraints/fsync_top.$(1).sdc \
  FLAT_PART_NETLIST=$(flat_copies)/fsync_part.v FLAT_TOP_NETLIST=$(flat_copies)/fsync_top.v \
  FLAT_PART_SPEF=$(flat_copies)/fsync_part_$(2).spef FLAT_TOP_SPEF=$(flat_copies)/fsync_top_$(2).spef

flat_func := $(flat_run)/func_slow $(flat_run)/func_fast
flat_all := $(flat_func) $(flat_run)/shift_slow $(flat_run)/shift_fast

.PHONY: flat-timing clock-skew crossing-table flat-check-case flat-force sample-reference

flat-timing: $(addsuffix /done,$(flat_all))
	$(flat_limits) tclsh $(flat_scripts)/check.tcl timing $(flat_all)

clock-skew: $(addsuffix /done,$(flat_func))
	$(flat_limits) tclsh $(flat_scripts)/check.tcl skew $(flat_func)

# The page in doc/ is rewritten only from sign-off's own extraction, unless
# FLAT_TABLE_DOC names it
crossing-table: $(addsuffix /done,$(flat_func))
	rm -f $(flat_run)/crossing_table.csv $(flat_run)/crossing_table.rst
	@status=0; FLAT_COMMIT=$$(git rev-parse --short HEAD 2>/dev/null) $(flat_limits) tclsh $(flat_scripts)/table.tcl $(flat_func) \
	  $(flat_run)/crossing_table.csv $(flat_run)/crossing_table.rst || status=$$?; \
	if [ -n "$(FLAT_TABLE_DOC)" ] && [ -f $(flat_run)/crossing_table.rst ]; then \
	  cp $(flat_run)/crossing_table.rst $(FLAT_TABLE_DOC) && echo "flat: wrote $(FLAT_TABLE_DOC)"; fi; \
	exit $$status

# Copy the inputs once for all sessions, because the layout flow and
# sign-off rewrite theirs while other work goes on. The originals are no
# prerequisites here, so that this never starts the flow that makes them.
# The copies are made again only when an original or the script changes.
$(flat_copies)/digests.txt: flat-force
	@mkdir -p $(@D)
	@for from in $(call flat_originals,fsync_part) $(call flat_originals,fsync_top); do \
	  [ -s "$$from" ] || { echo "flat: FAIL missing input $$from"; exit 1; }; \
	done
	@sha256sum $(flat_scripts)/inputs.tcl $(call flat_originals,fsync_part) $(call flat_originals,fsync_top) > $@.new
	@if cmp -s $@.new $@; then \
	  rm $@.new; echo "flat: inputs of $(flat_name) unchanged"; \
	else \
	  rm -f $@ && \
	  tclsh $(flat_scripts)/inputs.tcl fsync_part $(call flat_originals,fsync_part) $(@D) && \
	  tclsh $(flat_scripts)/inputs.tcl fsync_top $(call flat_originals,fsync_top) $(@D) && \
	  printf '%s\n' $(foreach level,fsync_part fsync_top,$(join \
	    $(addprefix $(@D)/$(level),.v= _slow.spef= _fast.spef=),$(call flat_originals,$(level)))) > $(@D)/sources.txt && \
	  mv $@.new $@ && echo "flat: copied the inputs of $(flat_name) into $(@D)"; \
	fi

# One timer session for each mode and corner
$(flat_run)/%/done: $(flat_copies)/digests.txt $(flat_scripts)/measure.tcl $(flat_scripts)/design.tcl \
    constraints/fsync_top.func.sdc constraints/fsync_top.shift.sdc
	@mkdir -p $(@D)
	rm -f $@
	set -o pipefail; $(call flat_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(@D)) \
	  /usr/bin/time -f "%e s wall, %M kB peak" -o $(@D)/time.txt \
	  timeout $(FLAT_SESSION_LIMIT) $(flat_timer) $(flat_scripts)/measure.tcl 2>&1 | tee $(@D)/session.log \
	  | grep -v "^Warning 1551: .*cfg_ts_preset" \
	  || { echo "flat: FAIL session $* ended with status $$? (124 is the $(FLAT_SESSION_LIMIT) s limit)"; exit 1; }
	@echo "flat: session $* took $$(cat $(@D)/time.txt)"
	touch $@

# The clk_d4 arrival at the partition pins, from which the sample budgets
# count, in both modes at both corners
sample-reference: $(flat_copies)/digests.txt $(flat_scripts)/reference.tcl $(flat_scripts)/design.tcl
	@for session in func_slow func_fast shift_slow shift_fast; do \
	  mode=$${session%_*}; corner=$${session#*_}; \
	  $(call flat_session,$$mode,$$corner,$(flat_run)/reference_$$session) \
	    timeout $(FLAT_SESSION_LIMIT) $(flat_timer) $(flat_scripts)/reference.tcl > $(flat_run)/reference_$$session.log 2>&1 \
	    || { tail -3 $(flat_run)/reference_$$session.log; echo "flat: FAIL reference session $$session"; exit 1; }; \
	  grep '^flat: .*behind\|^flat: .*mean' $(flat_run)/reference_$$session.log; \
	done

# Bad inputs

flat_cases := tests/cases
flat_case_dir := $(FLAT_DIR)/cases

# Run a command that must fail with the expected messages:
# $(call flat_expect,COMMAND,LOG,MESSAGE[|MESSAGE...])
define flat_expect
	@if $(1) > $(2) 2>&1; then echo "flat: FAIL $(2) shows a pass on a bad input"; exit 1; fi
	@grep -m 3 "FAIL" $(2)
	@printf '%s\n' "$(3)" | tr '|' '\n' | while read -r message; do \
	  grep -q -- "$$message" $(2) || { echo "flat: FAIL no \"$$message\" in $(2)"; exit 1; }; done
endef

# Stand-in netlists and parasitics for a session: $(call flat_stand_in,CASE,PARTITION_SPEF)
flat_stand_in = $(call flat_session,func,slow,$(flat_case_dir)/$(1)) \
  FLAT_PART_NETLIST=$(flat_cases)/flat_annotation/fsync_part.v FLAT_TOP_NETLIST=$(flat_cases)/flat_annotation/fsync_top.v \
  FLAT_PART_SPEF=$(2) FLAT_TOP_SPEF=$(flat_cases)/flat_annotation/fsync_top.spef

flat_results := $(flat_cases)/flat_results

# Each script must fail on a missing input, a missing section, an unparsed
# line and a limit exceeded
flat-check-case:
	rm -rf $(flat_case_dir)
	@mkdir -p $(flat_case_dir)
	$(call flat_expect,$(call flat_stand_in,missing,$(flat_case_dir)/none.spef) $(flat_timer) $(flat_scripts)/measure.tcl,\
	  $(flat_case_dir)/missing.log,missing input $(flat_case_dir)/none.spef)
	$(call flat_expect,$(call flat_stand_in,unread,$(flat_cases)/flat_annotation/unread_node.spef) \
	  $(flat_timer) $(flat_scripts)/measure.tcl,$(flat_case_dir)/unread.log,pin u_in:Z not found|messages while reading parasitics)
	$(call flat_expect,$(call flat_stand_in,unreached,$(flat_cases)/flat_annotation/unreached_load.spef) \
	  $(flat_timer) $(flat_scripts)/measure.tcl,$(flat_case_dir)/unreached.log,1 loaded nets in top have no parasitics or parasitics that miss a load: to_part)
	$(call flat_expect,tclsh $(flat_scripts)/inputs.tcl fsync_top $(flat_cases)/flat_annotation/fsync_top.v \
	  $(flat_cases)/flat_annotation/foreign.spef $(flat_cases)/flat_annotation/foreign.spef $(flat_case_dir)/names,\
	  $(flat_case_dir)/names.log,names instance u_other)
	$(call flat_expect,$(flat_limits) tclsh $(flat_scripts)/check.tcl timing $(flat_results)/hold_fast,\
	  $(flat_case_dir)/timing.log,func fast: worst hold slack -0.012 ns.*below 0.0 ns)
	$(call flat_expect,$(flat_limits) tclsh $(flat_scripts)/check.tcl skew $(flat_results)/skew_slow,$(flat_case_dir)/skew.log,\
	  clk_core to clk_d2 in u_part2: worst skew 0.650 ns|clk_d4 in u_part1: skew 0.640 ns.*skew above 0.6 ns|\
	  clk_core in top: skew 0.420 ns.*insertion above 5.1 ns|skew check failed on 3 figures)
	$(call flat_expect,$(flat_limits) tclsh $(flat_scripts)/check.tcl skew $(flat_results)/no_d4_fast,\
	  $(flat_case_dir)/section.log,no latency of clk_d4 in u_part3|no path between clk_core and clk_d4 in u_part3|no latency of pclk in top)
	$(call flat_expect,$(flat_limits) tclsh $(flat_scripts)/check.tcl timing $(flat_results)/unparsed_slow,\
	  $(flat_case_dir)/unparsed.log,unparsed line 2 of $(flat_results)/unparsed_slow/timing.txt)
	$(call flat_expect,$(flat_limits) tclsh $(flat_scripts)/table.tcl $(flat_results)/skew_slow $(flat_results)/hold_fast \
	  $(flat_case_dir)/table.csv $(flat_case_dir)/table.rst,$(flat_case_dir)/table.log,\
	  u_part0, clk_d4 to clk_core at fast: hold slack -0.012 ns|crossing table failed on 2 figures)
	@grep -q "u_part2, clk_core to clk_d2 at slow: skew 0.650 ns, above 0.6 ns" $(flat_case_dir)/table.rst \
	  || { echo "flat: FAIL the table does not list the skew miss"; exit 1; }
	$(call flat_expect,$(flat_limits) tclsh $(flat_scripts)/table.tcl $(flat_results)/skew_slow $(flat_results)/lost_fast \
	  $(flat_case_dir)/table.csv $(flat_case_dir)/table.rst,$(flat_case_dir)/table_missing.log,\
	  missing $(flat_results)/lost_fast/crossings.txt)
	@echo "flat: every script failed its bad inputs with the expected message"
