# Hand-off folder and the read-back of the top's views

HANDOFF_DIR := build/handoff
HANDOFF_SIGNOFF_DIR ?= $(FLAT_SIGNOFF_DIR)
HANDOFF_DOCS := doc/interface.rst doc/integration.rst doc/clocking.rst doc/crossing_table.rst

.PHONY: handoff handoff-case handoff-sdc handoff-sdc-case view-check view-check-case

# The layout targets rerun nothing while their inputs are unchanged
handoff: layout-part layout-top handoff-sdc
	$(PYTHON_EXE) scripts/handoff/gather.py --out $(HANDOFF_DIR) --flow $(FLOW_BUILD) --signoff $(HANDOFF_SIGNOFF_DIR) \
	  --slow $(flat_signoff_corner_slow) --fast $(flat_signoff_corner_fast) --sdc $(sdc_dir) --docs $(HANDOFF_DOCS)

# Plain constraints of the signed-off layouts
# The timer writes them in sign-off's settings at each corner, with the
# port budgets' reference pins resolved, and the same session times every
# endpoint with them and with the committed constraints.
HANDOFF_SDC_JOBS ?= 4
HANDOFF_SDC_THREADS ?= 1
HANDOFF_SDC_TOLERANCE ?= 0.001
HANDOFF_SDC_DIR := build/handoff_sdc
sdc_dir := $(HANDOFF_SDC_DIR)
sdc_scripts := scripts/handoff
sdc_sessions := $(foreach level,fsync_part fsync_top,$(foreach mode,func shift,$(foreach corner,slow fast,$(level).$(mode).$(corner))))
sdc_timer := openroad -no_init -no_splash -threads $(HANDOFF_SDC_THREADS) -exit
sdc_signoff = $(HANDOFF_SIGNOFF_DIR)/$(flat_signoff_level_$(1))
sdc_inputs := $(foreach level,fsync_part fsync_top,$(call sdc_signoff,$(level))/layout/final.odb \
  $(foreach corner,slow fast,$(call sdc_signoff,$(level))/parasitics/$(flat_signoff_corner_$(corner)).spef)) \
  $(foreach corner,slow fast,$(FLOW_BUILD)/fsync_part/fsync_part_$(corner).lib) /opt/signoff/sdc.tcl

# Session environment: $(call sdc_session,LEVEL.MODE.CORNER,KIND,SDC,OUT)
sdc_word = $(word $(2),$(subst ., ,$(1)))
sdc_session = SDC_LEVEL=$(call sdc_word,$(1),1) SDC_MODE=$(call sdc_word,$(1),2) SDC_CORNER=$(call sdc_word,$(1),3) \
  SDC_KIND=$(2) SDC_FILE=$(3) SDC_OUT=$(4) SDC_WRITE=$(sdc_dir)/sdc/$(1).sdc \
  SDC_LAYOUT=$(call sdc_signoff,$(call sdc_word,$(1),1))/layout/final.odb \
  SDC_SPEF=$(call sdc_signoff,$(call sdc_word,$(1),1))/parasitics/$(flat_signoff_corner_$(call sdc_word,$(1),3)).spef \
  $(if $(filter fsync_top,$(call sdc_word,$(1),1)),SDC_BLOCK_LIB=$(FLOW_BUILD)/fsync_part/fsync_part_$(call sdc_word,$(1),3).lib)

# Run one session and stop on its failure: $(call sdc_run,LEVEL.MODE.CORNER,KIND,SDC,OUT)
define sdc_run
	@mkdir -p $(4)
	@rm -f $(4)/groups.txt
	@echo "sdc: $(1) with the $(2) constraints, started at $$(date +%T)"
	@$(call sdc_session,$(1),$(2),$(3),$(4)) /usr/bin/time -f "%e s wall, %M kB peak" -o $(4)/time.txt \
	  timeout $(FLAT_SESSION_LIMIT) $(sdc_timer) $(sdc_scripts)/sdc.tcl > $(4)/session.log 2>&1 \
	  || { status=$$?; grep "FAIL\|Error" $(4)/session.log | head -3; \
	  echo "sdc: FAIL session $(1) $(2) ended with status $$status, see $(4)/session.log"; exit 1; }
	@test -s $(4)/groups.txt || { echo "sdc: FAIL no $(4)/groups.txt"; exit 1; }
	@echo "sdc: $(1) with the $(2) constraints took $$(cat $(4)/time.txt)"
endef

handoff-sdc:
	@echo "sdc: $(words $(sdc_sessions)) sessions twice, $(HANDOFF_SDC_JOBS) at a time, from $$(date +%T)"
	@$(MAKE) --no-print-directory -j $(HANDOFF_SDC_JOBS) $(foreach session,$(sdc_sessions),$(sdc_dir)/$(session)/written/groups.txt)
	$(PYTHON_EXE) $(sdc_scripts)/sdc_compare.py --tolerance $(HANDOFF_SDC_TOLERANCE) --csv $(sdc_dir)/sdc_check.csv \
	  --files $(sdc_dir)/sdc $(foreach session,$(sdc_sessions),--session $(subst ., ,$(session)) $(sdc_dir)/$(session)/committed $(sdc_dir)/$(session)/written)
	@echo "sdc: check done at $$(date +%T)"

# Sum the inputs into a file that is rewritten only when their content
# changes. The originals are no prerequisites, so that this never starts
# the flow that makes them.
$(sdc_dir)/inputs.sum: flat-force
	@mkdir -p $(@D)
	@for from in $(sdc_inputs); do [ -s "$$from" ] || { echo "sdc: FAIL missing input $$from"; exit 1; }; done
	@sha256sum $(sdc_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "sdc: inputs changed"; fi

$(sdc_dir)/%/committed/groups.txt: $(sdc_dir)/inputs.sum $(sdc_scripts)/sdc.tcl $(wildcard constraints/*.sdc)
	$(call sdc_run,$*,committed,constraints/$(call sdc_word,$*,1).$(call sdc_word,$*,2).sdc,$(@D))

$(sdc_dir)/%/written/groups.txt: $(sdc_dir)/%/committed/groups.txt
	$(call sdc_run,$*,written,$(sdc_dir)/sdc/$*.sdc,$(@D))
.PRECIOUS: $(sdc_dir)/%/committed/groups.txt $(sdc_dir)/%/written/groups.txt

# The check must fail on a written SDC whose budget of one input is 0.5 ns
# longer, on a missing group and on a file that sources the helper
sdc_case_dir := $(HANDOFF_SDC_DIR)_case
SDC_CASE_SESSION ?= fsync_part.func.slow
SDC_CASE_PORT ?= hyp_ready
sdc_case_words := $(subst ., ,$(SDC_CASE_SESSION))
handoff-sdc-case: $(sdc_dir)/$(SDC_CASE_SESSION)/committed/groups.txt
	rm -rf $(sdc_case_dir)
	@mkdir -p $(sdc_case_dir)
	$(PYTHON_EXE) $(sdc_scripts)/bad_sdc.py $(sdc_dir)/sdc/$(SDC_CASE_SESSION).sdc $(sdc_case_dir)/$(SDC_CASE_SESSION).sdc $(SDC_CASE_PORT) 0.5
	$(call sdc_run,$(SDC_CASE_SESSION),written,$(sdc_case_dir)/$(SDC_CASE_SESSION).sdc,$(sdc_case_dir)/written)
	$(call flat_expect,$(PYTHON_EXE) $(sdc_scripts)/sdc_compare.py --tolerance $(HANDOFF_SDC_TOLERANCE) \
	  --csv $(sdc_case_dir)/sdc_check.csv --session $(sdc_case_words) $(sdc_dir)/$(SDC_CASE_SESSION)/committed $(sdc_case_dir)/written,\
	  $(sdc_case_dir)/compare.log,$(sdc_case_words) from_$(SDC_CASE_PORT) setup setup: .* ns with the written SDC|from_$(SDC_CASE_PORT) .* -0.5000 FAIL)
	@mkdir -p $(sdc_case_dir)/missing
	grep -v "^from_$(SDC_CASE_PORT) setup" $(sdc_dir)/$(SDC_CASE_SESSION)/written/groups.txt > $(sdc_case_dir)/missing/groups.txt
	@cp $(sdc_dir)/$(SDC_CASE_SESSION)/written/endpoints.txt $(sdc_case_dir)/missing/endpoints.txt
	$(call flat_expect,$(PYTHON_EXE) $(sdc_scripts)/sdc_compare.py --tolerance $(HANDOFF_SDC_TOLERANCE) \
	  --csv $(sdc_case_dir)/missing.csv --session $(sdc_case_words) $(sdc_dir)/$(SDC_CASE_SESSION)/committed $(sdc_case_dir)/missing,\
	  $(sdc_case_dir)/missing.log,$(sdc_case_words) from_$(SDC_CASE_PORT) setup setup: no path with the written SDC)
	@{ echo "source /opt/signoff/sdc.tcl"; cat $(sdc_dir)/sdc/$(SDC_CASE_SESSION).sdc; } > $(sdc_case_dir)/sourced.sdc
	$(call flat_expect,$(call sdc_session,$(SDC_CASE_SESSION),written,$(sdc_case_dir)/sourced.sdc,$(sdc_case_dir)/sourced) \
	  $(sdc_timer) $(sdc_scripts)/sdc.tcl,$(sdc_case_dir)/sourced.log,holds a line that is not plain SDC: source /opt/signoff/sdc.tcl)
	@echo "sdc: the check failed the moved budget, the missing group and the sourced helper"

# The gathering must stop on a sign-off report whose layout has changed
# since, on one that failed, and on one left open on a row that is not a
# tool row
handoff_case_dir := build/handoff_cases
handoff-case: layout-part layout-top
	rm -rf $(handoff_case_dir)
	@mkdir -p $(handoff_case_dir)/changed/fsync_part $(handoff_case_dir)/changed/fsync_top \
	  $(handoff_case_dir)/failed/fsync_part $(handoff_case_dir)/failed/fsync_top \
	  $(handoff_case_dir)/opened/fsync_part $(handoff_case_dir)/opened/fsync_top
	$(PYTHON_EXE) scripts/handoff/case.py $(HANDOFF_SIGNOFF_DIR) $(handoff_case_dir)
	$(call flat_expect,$(PYTHON_EXE) scripts/handoff/gather.py --out $(handoff_case_dir)/out --flow $(FLOW_BUILD) \
	  --signoff $(handoff_case_dir)/changed --slow $(flat_signoff_corner_slow) --fast $(flat_signoff_corner_fast) --sdc $(sdc_dir),\
	  $(handoff_case_dir)/changed.log,final.def changed after sign-off of fsync_part)
	$(call flat_expect,$(PYTHON_EXE) scripts/handoff/gather.py --out $(handoff_case_dir)/out --flow $(FLOW_BUILD) \
	  --signoff $(handoff_case_dir)/failed --slow $(flat_signoff_corner_slow) --fast $(flat_signoff_corner_fast) --sdc $(sdc_dir),\
	  $(handoff_case_dir)/failed.log,sign-off of fsync_part in .* says FAIL)
	$(call flat_expect,$(PYTHON_EXE) scripts/handoff/gather.py --out $(handoff_case_dir)/out --flow $(FLOW_BUILD) \
	  --signoff $(handoff_case_dir)/opened --slow $(flat_signoff_corner_slow) --fast $(flat_signoff_corner_fast) --sdc $(sdc_dir),\
	  $(handoff_case_dir)/opened.log,OPEN on items that are not tool rows: gatesim synth/test=workload)
	@echo "handoff: the gathering stopped on all three bad inputs"

# Read-back of the top's views: flat timing of the routed top against the
# views around a wrapper, both with the interface budgets at the pins
VIEW_LIMIT ?= 0.020
VIEW_DIR := build/views
view_scripts := scripts/view_check
view_run := $(VIEW_DIR)/$(flat_name)
view_corners := slow fast
view_inputs = VIEW_CORNER=$(1) VIEW_LEF=$(TOP_LAYOUT_DIR)/fsync_top.lef VIEW_NETLIST=$(TOP_LAYOUT_DIR)/final.v \
  VIEW_LATENCY=$(view_run)/$(1)/flat/latency.txt
view_reader := openroad -no_init -threads $(FLAT_THREADS) -exit

view-check: $(foreach corner,$(view_corners),$(view_run)/$(corner)/flat/groups.txt $(view_run)/$(corner)/view/groups.txt)
	$(PYTHON_EXE) $(view_scripts)/compare.py --limit $(VIEW_LIMIT) --csv $(view_run)/comparison.csv \
	  $(foreach corner,$(view_corners),--corner $(corner) $(view_run)/$(corner)/flat/groups.txt $(view_run)/$(corner)/view/groups.txt)

$(view_run)/%/flat/groups.txt: $(flat_copies)/digests.txt $(view_scripts)/flat.tcl $(view_scripts)/groups.tcl \
    $(view_scripts)/budgets.tcl $(flat_scripts)/design.tcl constraints/fsync_top.func.sdc
	@mkdir -p $(@D)
	rm -f $@
	set -o pipefail; $(call flat_session,func,$*,$(@D)) VIEW_SDC=constraints/fsync_top.func.sdc \
	  timeout $(FLAT_SESSION_LIMIT) $(flat_timer) $(view_scripts)/flat.tcl > $(@D)/session.log 2>&1 \
	  || { echo "views: FAIL flat session $* ended with status $$?, see $(@D)/session.log"; exit 1; }
	@test -s $@ || { echo "views: FAIL no $@"; exit 1; }

$(view_run)/%/view/groups.txt: $(view_run)/%/flat/groups.txt $(TOP_LAYOUT_DIR)/fsync_top.lef $(TOP_LAYOUT_DIR)/fsync_top_%.lib $(TOP_LAYOUT_DIR)/final.v \
    $(view_scripts)/view.tcl $(view_scripts)/groups.tcl $(view_scripts)/budgets.tcl
	@mkdir -p $(@D)
	rm -f $@
	$(call view_inputs,$*) VIEW_LIB=$(TOP_LAYOUT_DIR)/fsync_top_$*.lib VIEW_OUT=$(@D) \
	  timeout $(FLAT_SESSION_LIMIT) $(view_reader) $(view_scripts)/view.tcl > $(@D)/session.log 2>&1 \
	  || { echo "views: FAIL view session $* ended with status $$?, see $(@D)/session.log"; exit 1; }
	@test -s $@ || { echo "views: FAIL no $@"; exit 1; }

# The read-back must fail on a view whose hold constraints read 50 ps short,
# and on a groups file with a missing group
view_case_dir := $(VIEW_DIR)/cases
view-check-case: $(view_run)/fast/flat/groups.txt $(view_run)/fast/view/groups.txt
	rm -rf $(view_case_dir)
	@mkdir -p $(view_case_dir)/hold
	$(PYTHON_EXE) $(view_scripts)/bad_view.py $(TOP_LAYOUT_DIR)/fsync_top_fast.lib $(view_case_dir)/hold/fsync_top_fast.lib 0.05
	$(call view_inputs,fast) VIEW_LIB=$(view_case_dir)/hold/fsync_top_fast.lib VIEW_OUT=$(view_case_dir)/hold \
	  timeout $(FLAT_SESSION_LIMIT) $(view_reader) $(view_scripts)/view.tcl > $(view_case_dir)/hold/session.log 2>&1
	$(call flat_expect,$(PYTHON_EXE) $(view_scripts)/compare.py --limit $(VIEW_LIMIT) --csv $(view_case_dir)/hold.csv \
	  --corner fast $(view_run)/fast/flat/groups.txt $(view_case_dir)/hold/groups.txt,\
	  $(view_case_dir)/hold.log,fast apb_in hold: the view reads|fast div_sync hold: the view reads)
	grep -v "^apb_out hold" $(view_run)/fast/flat/groups.txt > $(view_case_dir)/missing.txt
	$(call flat_expect,$(PYTHON_EXE) $(view_scripts)/compare.py --limit $(VIEW_LIMIT) --csv $(view_case_dir)/missing.csv \
	  --corner fast $(view_case_dir)/missing.txt $(view_run)/fast/view/groups.txt,\
	  $(view_case_dir)/missing.log,group apb_out has no hold row)
	@echo "views: the read-back failed both bad inputs"
.PRECIOUS: $(view_run)/%/flat/groups.txt $(view_run)/%/view/groups.txt
