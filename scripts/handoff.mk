# Hand-off folder and the read-back of the top's views

HANDOFF_DIR := build/handoff
HANDOFF_SIGNOFF_DIR ?= $(FLAT_SIGNOFF_DIR)
HANDOFF_DOCS := doc/interface.rst doc/integration.rst doc/clocking.rst doc/crossing_table.rst

.PHONY: handoff handoff-case view-check view-check-case

# The layout targets rerun nothing while their inputs are unchanged
handoff: layout-part layout-top
	$(PYTHON_EXE) scripts/handoff/gather.py --out $(HANDOFF_DIR) --flow $(FLOW_BUILD) --signoff $(HANDOFF_SIGNOFF_DIR) \
	  --slow $(flat_signoff_corner_slow) --fast $(flat_signoff_corner_fast) --docs $(HANDOFF_DOCS)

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
	  --signoff $(handoff_case_dir)/changed --slow $(flat_signoff_corner_slow) --fast $(flat_signoff_corner_fast),\
	  $(handoff_case_dir)/changed.log,final.def changed after sign-off of fsync_part)
	$(call flat_expect,$(PYTHON_EXE) scripts/handoff/gather.py --out $(handoff_case_dir)/out --flow $(FLOW_BUILD) \
	  --signoff $(handoff_case_dir)/failed --slow $(flat_signoff_corner_slow) --fast $(flat_signoff_corner_fast),\
	  $(handoff_case_dir)/failed.log,sign-off of fsync_part in .* says FAIL)
	$(call flat_expect,$(PYTHON_EXE) scripts/handoff/gather.py --out $(handoff_case_dir)/out --flow $(FLOW_BUILD) \
	  --signoff $(handoff_case_dir)/opened --slow $(flat_signoff_corner_slow) --fast $(flat_signoff_corner_fast),\
	  $(handoff_case_dir)/opened.log,OPEN on items that are not tool rows: gatesim synth/test=workload)
	@echo "handoff: the gathering stopped on all three bad inputs"

# Read-back of the top's views: flat timing of the routed top against the
# views around a wrapper, both with the interface budgets at the pins
VIEW_LIMIT ?= 0.020
view_scripts := scripts/view_check
view_run := build/views/$(flat_name)
view_corners := slow fast
view_inputs = VIEW_CORNER=$(1) VIEW_LEF=$(top)/fsync_top.lef VIEW_NETLIST=$(top)/final.v \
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

$(view_run)/%/view/groups.txt: $(view_run)/%/flat/groups.txt $(top)/fsync_top.lef $(top)/fsync_top_%.lib $(top)/final.v \
    $(view_scripts)/view.tcl $(view_scripts)/groups.tcl $(view_scripts)/budgets.tcl
	@mkdir -p $(@D)
	rm -f $@
	$(call view_inputs,$*) VIEW_LIB=$(top)/fsync_top_$*.lib VIEW_OUT=$(@D) \
	  timeout $(FLAT_SESSION_LIMIT) $(view_reader) $(view_scripts)/view.tcl > $(@D)/session.log 2>&1 \
	  || { echo "views: FAIL view session $* ended with status $$?, see $(@D)/session.log"; exit 1; }
	@test -s $@ || { echo "views: FAIL no $@"; exit 1; }

# The read-back must fail on a view whose hold constraints read 50 ps short,
# and on a groups file with a missing group
view_case_dir := build/views/cases
view-check-case: $(view_run)/fast/flat/groups.txt $(view_run)/fast/view/groups.txt
	rm -rf $(view_case_dir)
	@mkdir -p $(view_case_dir)/hold
	$(PYTHON_EXE) $(view_scripts)/bad_view.py $(top)/fsync_top_fast.lib $(view_case_dir)/hold/fsync_top_fast.lib 0.05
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
