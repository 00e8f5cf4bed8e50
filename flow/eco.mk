# Functional ECO of release 1.4 on the routed top

ECO_NAME := queue_full
eco_dir := build/eco/$(ECO_NAME)
eco_top := $(eco_dir)/flow/fsync_top
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_NETLIST := $(eco_dir)/synth/fsync_top/netlist.v
ECO_RTL_FILES := $(addprefix $(eco_dir)/,$(RTL_FILES))
eco_views := $(eco_top)/fsync_top.lef $(eco_top)/fsync_top_slow.lib $(eco_top)/fsync_top_fast.lib $(eco_top)/fsync_top_typ.lib

.PHONY: eco eco-copy
eco: $(eco_top)/final.gds $(eco_views) $(eco_top)/final.png $(eco_top)/eco_regs.png $(eco_top)/eco_egress.png
eco-copy: $(eco_dir)/copy.done

# Apply the patches to a copy of the RTL, testbench and model, and point
# a copy of the design description at it. Every copied file is an input,
# since a patch hunk can fail on any of them
$(eco_dir)/copy.sum: $(sort $(shell find rtl tb model -type f)) designs/fsync_top.json $(ECO_PATCHES) FORCE
	$(sum_inputs)
$(eco_dir)/copy.done: $(eco_dir)/copy.sum
	rm -rf $(eco_dir)/rtl $(eco_dir)/tb $(eco_dir)/model $(eco_dir)/designs
	mkdir -p $(eco_dir)/designs
	cp -r rtl tb model $(eco_dir)/
	for patch in $(ECO_PATCHES); do echo "eco: applying $$patch"; patch -s -p1 -d $(eco_dir) < $$patch || exit 1; done
	sed -E 's#"(rtl|tb|model)/#"$(eco_dir)/\1/#' designs/fsync_top.json > $(eco_dir)/designs/fsync_top.json
	touch $@

# Edit the routed top of the frozen release, then fill, check and extract
# it as the base flow does
eco_env = FLOW_OUT=$(eco_top) FLOW_THREADS=$(FLOW_THREADS) FLOW_NETLIST=$(ECO_NETLIST) FLOW_SDC=$(TOP_SDC) \
  FLOW_SHIFT_SDC=$(TOP_SHIFT_SDC) FLOW_PART_DIR=$(part) FLOW_ECO_START=$(top)/final.odb

$(eco_top)/eco.sum: $(top)/final.odb $(ECO_NETLIST) $(TOP_SDC) $(TOP_SHIFT_SDC) $(part_views) $(FLOW_LIBRARY) \
    flow/fsync_top/setup.tcl flow/fsync_top/eco.tcl FORCE
	$(sum_inputs)
$(eco_top)/route.odb: $(eco_top)/eco.sum
	$(eco_env) $(call pnr_run,flow/fsync_top/eco.tcl,$(eco_top)/eco.log)

$(eco_top)/final.sum: $(eco_top)/route.odb $(TOP_SDC) $(part_views) $(FLOW_LIBRARY) $(TOP_CLOCK_LIBRARY) \
    flow/fsync_top/setup.tcl flow/fsync_top/finish.tcl FORCE
	$(sum_inputs)
$(eco_top)/final.odb $(eco_top)/final.def $(eco_top)/final.v $(eco_top)/final.spef &: $(eco_top)/final.sum
	$(eco_env) $(call pnr_run,flow/fsync_top/finish.tcl,$(eco_top)/final.log)

$(eco_top)/final.gds: $(eco_top)/final.def $(part)/final.gds $(part)/fsync_part.lef flow/gds.py
	$(call merge_gds,$<,fsync_top,$(top_srams),--lef $(part)/fsync_part.lef --gds $(part)/final.gds,$@)

$(call view_spefs,$(eco_top)) &: $(eco_top)/final.def $(part)/fsync_part.lef flow/extract.tcl
	$(call view_extract,$(eco_top),$(foreach sram,$(top_srams),$(kit)/sg13g2_sram/lef/$(sram).lef) $(part)/fsync_part.lef)

$(eco_top)/views.sum: $(eco_top)/final.odb $(call view_spefs,$(eco_top)) $(TOP_SDC) $(part_views) $(FLOW_LIBRARY) \
    flow/fsync_top/setup.tcl flow/fsync_top/abstract.tcl FORCE
	$(sum_inputs)
$(eco_top)/fsync_top.lef $(eco_top)/fsync_top_slow.lib &: $(eco_top)/views.sum
	FLOW_CORNER=slow FSYNC_TIMING_VIEW=1 $(eco_env) $(call pnr_run,flow/fsync_top/abstract.tcl,$(eco_top)/abstract_slow.log)
$(eco_top)/fsync_top_%.lib: $(eco_top)/views.sum
	FLOW_CORNER=$* FSYNC_TIMING_VIEW=1 $(eco_env) $(call pnr_run,flow/fsync_top/abstract.tcl,$(eco_top)/abstract_$*.log)

$(eco_top)/final.png: $(eco_top)/final.def flow/picture.tcl
	FLOW_LEVEL=fsync_top FLOW_OUT=$(eco_top) FLOW_PART_DIR=$(part) FLOW_THREADS=$(FLOW_THREADS) FLOW_DEF=$< FLOW_PICTURE=$@ FLOW_PICTURE_WIRES=1 $(picture)

# The new cells beside the register file and the egress, filled
ECO_REGS_AREA ?= 1170 2415 1250 2465
ECO_EGRESS_AREA ?= 1660 2440 1720 2490
eco_picture = $(PYTHON_EXE) flow/eco_picture.py --def $< --lef $(kit)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  --mark 'eco_*' --mark 'u_egress.queue_full*' --mark 'u_regs.u_queue_full_sync*' --skip 'sg13g2_fill*' --out $@
$(eco_top)/eco_regs.png: $(eco_top)/final.def flow/eco_picture.py
	$(eco_picture) --area $(ECO_REGS_AREA)
$(eco_top)/eco_egress.png: $(eco_top)/final.def flow/eco_picture.py
	$(eco_picture) --area $(ECO_EGRESS_AREA)

# Slack of the new paths and the new flops' clock leaves, on sign-off's
# parasitics of the ECO'd top, one corner and mode a session
ECO_SIGNOFF_DIR ?= build/signoff/fsync_top_eco
eco_path_reports := $(foreach mode,func shift,$(foreach corner,slow fast,$(eco_top)/reports/eco_paths_$(mode)_$(corner).txt))
eco_spef_slow := slow_1p08V_125C
eco_spef_fast := fast_1p32V_m40C

.PHONY: eco-paths
eco-paths: $(eco_path_reports)
	cat $^

$(eco_top)/reports/eco_paths_%.txt: $(eco_top)/final.odb scripts/eco/paths.tcl $(part_views)
	mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	ECO_MODE=$$mode ECO_CORNER=$$corner ECO_ODB=$< ECO_REPORT=$@ FLOW_SDC=constraints/fsync_top.$$mode.sdc \
	  ECO_SPEF=$(ECO_SIGNOFF_DIR)/parasitics/$$( [ $$corner = slow ] && echo $(eco_spef_slow) || echo $(eco_spef_fast) ).spef \
	  FLOW_OUT=$(eco_top)/paths FLOW_THREADS=2 FLOW_PART_DIR=$(part) \
	  $(call pnr_run,scripts/eco/paths.tcl,$(eco_top)/paths_$*.log)

# Repair probe: the touched nets' drivers and slews on sign-off's slow
# parasitics, and what a design repair would change over the whole design
# and limited to the touched nets, without writing the database (the ECO
# stage runs no design repair)
.PHONY: eco-repair-probe
eco-repair-probe: $(eco_top)/reports/eco_repair_probe_design.txt $(eco_top)/reports/eco_repair_probe_touched.txt
	cat $^

$(eco_top)/reports/eco_repair_probe_%.txt: $(eco_top)/final.odb scripts/eco/repair_probe.tcl $(part_views)
	ECO_PROBE_SCOPE=$* ECO_CORNER=slow ECO_ODB=$< ECO_EDITS=$(eco_top)/reports/eco_edits.txt ECO_REPORT=$@ \
	  FLOW_SDC=constraints/fsync_top.func.sdc ECO_SPEF=$(ECO_SIGNOFF_DIR)/parasitics/$(eco_spef_slow).spef \
	  FLOW_OUT=$(eco_top)/repair_probe_$* FLOW_THREADS=2 FLOW_PART_DIR=$(part) \
	  $(call pnr_run,scripts/eco/repair_probe.tcl,$(eco_top)/repair_probe_$*.log)
