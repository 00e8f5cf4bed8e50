# Layout flow

FLOW_THREADS ?= 4
FLOW_BUILD := build/flow
PART_NETLIST ?= build/synth/fsync_part/netlist.v
TOP_NETLIST ?= build/synth/fsync_top/netlist.v
PART_SDC ?= constraints/fsync_part.func.sdc
TOP_SDC ?= constraints/fsync_top.func.sdc
TOP_SHIFT_SDC ?= constraints/fsync_top.shift.sdc
FLOW_LIBRARY := flow/common.tcl flow/die.tcl flow/domains.tcl flow/scan/swap.tcl flow/scan/stitch.tcl flow/scan/lockup.tcl $(pnr_inputs)
CLOCK_LIBRARY := flow/clock/trees.tcl
PYTHON_EXE ?= python3
kit := $(PDK_ROOT)/ihp-sg13g2/libs.ref
platform := $(FLOW_HOME)/platforms/ihp-sg13g2
part := $(FLOW_BUILD)/fsync_part
top := $(FLOW_BUILD)/fsync_top
part_views := $(part)/fsync_part.lef $(part)/fsync_part_slow.lib $(part)/fsync_part_fast.lib $(part)/fsync_part_typ.lib
top_views := $(top)/fsync_top.lef $(top)/fsync_top_slow.lib $(top)/fsync_top_fast.lib $(top)/fsync_top_typ.lib
pnr_run ?= $(error no place and route command: tools/tools.mk must include tools/pnr.mk)
picture = QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(FLOW_THREADS) -exit flow/picture.tcl

# Merge the cells' GDS into a DEF: $(call merge_gds,DEF,TOP,SRAMS,BLOCK LEF AND GDS OPTIONS,OUT)
kit_cells = --lef $(kit)/sg13g2_stdcell/lef/sg13g2_tech.lef --lef $(kit)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  --gds $(kit)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach sram,$(1),--lef $(kit)/sg13g2_sram/lef/$(sram).lef --gds $(kit)/sg13g2_sram/gds/$(sram).gds)
merge_gds = $(PYTHON_EXE) flow/gds.py --def $(1) --top $(2) --map $(platform)/sg13g2.map $(call kit_cells,$(3)) $(4) --out $(5)

# Draw the guides' usage of the tracks: $(call congestion_map,DIR,MACRO LEF FILES,OUT)
congestion_map = $(PYTHON_EXE) flow/congestion.py --def $(1)/route_global.def --guide $(1)/route.guide \
  --adjustments $(1)/route.adjustments --tech $(kit)/sg13g2_stdcell/lef/sg13g2_tech.lef $(foreach lef,$(2),--lef $(lef)) --out $(3)

.PHONY: flow-part flow-top layout-part layout-top flow-check-case FORCE

flow-part: $(part)/place.def $(part)/place.png $(part)/check.rpt
flow-top: $(top)/place.def $(top)/place.png $(top)/check.rpt
layout-part: $(part)/final.gds $(part_views) $(part)/final.png $(part)/congestion.png
layout-top: $(top)/final.gds $(top_views) $(top)/final.png $(top)/congestion.png

# Sum a stage's inputs into a file that is rewritten only when their
# content changes, so that a stage reruns only then
define sum_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(@F) changed"; fi
endef

# Partition stages

part_env = FLOW_OUT=$(part) FLOW_THREADS=$(FLOW_THREADS) FLOW_NETLIST=$(PART_NETLIST) FLOW_SDC=$(PART_SDC)

$(part)/floorplan.sum: $(PART_NETLIST) $(PART_SDC) $(FLOW_LIBRARY) flow/fsync_part/setup.tcl flow/fsync_part/floorplan.tcl FORCE
	$(sum_inputs)
$(part)/floorplan.odb: $(part)/floorplan.sum
	$(part_env) $(call pnr_run,flow/fsync_part/floorplan.tcl,$(part)/floorplan.log)

$(part)/pdn.sum: $(part)/floorplan.odb $(FLOW_LIBRARY) flow/fsync_part/setup.tcl flow/fsync_part/pdn.tcl FORCE
	$(sum_inputs)
$(part)/pdn.odb: $(part)/pdn.sum
	$(part_env) $(call pnr_run,flow/fsync_part/pdn.tcl,$(part)/pdn.log)

$(part)/place.sum: $(part)/pdn.odb $(PART_SDC) $(FLOW_LIBRARY) flow/fsync_part/setup.tcl flow/fsync_part/place.tcl FORCE
	$(sum_inputs)
$(part)/place.odb $(part)/place.def $(part)/place.v &: $(part)/place.sum
	$(part_env) $(call pnr_run,flow/fsync_part/place.tcl,$(part)/place.log)

$(part)/place.png: $(part)/place.def flow/picture.tcl
	FLOW_LEVEL=fsync_part FLOW_OUT=$(part) FLOW_THREADS=$(FLOW_THREADS) FLOW_DEF=$< FLOW_PICTURE=$@ $(picture)

# Build the trees, route and finish

part_srams := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist

$(part)/cts.sum: $(part)/place.odb $(PART_SDC) $(FLOW_LIBRARY) $(CLOCK_LIBRARY) flow/fsync_part/setup.tcl flow/fsync_part/cts.tcl FORCE
	$(sum_inputs)
$(part)/cts.odb: $(part)/cts.sum
	$(part_env) $(call pnr_run,flow/fsync_part/cts.tcl,$(part)/cts.log)

$(part)/route.sum: $(part)/cts.odb $(PART_SDC) $(FLOW_LIBRARY) $(CLOCK_LIBRARY) flow/fsync_part/setup.tcl flow/fsync_part/route.tcl FORCE
	$(sum_inputs)
$(part)/route.odb $(part)/route_global.def $(part)/route.guide $(part)/route.adjustments &: $(part)/route.sum
	$(part_env) $(call pnr_run,flow/fsync_part/route.tcl,$(part)/route.log)

$(part)/final.sum: $(part)/route.odb $(PART_SDC) $(FLOW_LIBRARY) $(CLOCK_LIBRARY) flow/fsync_part/setup.tcl flow/fsync_part/finish.tcl FORCE
	$(sum_inputs)
$(part)/final.odb $(part)/final.def $(part)/final.v $(part)/final.spef &: $(part)/final.sum
	$(part_env) $(call pnr_run,flow/fsync_part/finish.tcl,$(part)/final.log)

$(part)/final.gds: $(part)/final.def flow/gds.py
	$(call merge_gds,$<,fsync_part,$(part_srams),,$@)

$(part)/final.png: $(part)/final.def flow/picture.tcl
	FLOW_LEVEL=fsync_part FLOW_OUT=$(part) FLOW_THREADS=$(FLOW_THREADS) FLOW_DEF=$< FLOW_PICTURE=$@ FLOW_PICTURE_WIRES=1 $(picture)

$(part)/congestion.png: $(part)/route_global.def $(part)/route.guide $(part)/route.adjustments flow/congestion.py
	$(call congestion_map,$(part),$(foreach sram,$(part_srams),$(kit)/sg13g2_sram/lef/$(sram).lef),$@)

# Parasitics of the views at each corner, from the routed DEF:
# $(call view_extract,DIR,LEF FILES)
view_extract = EXTRACT_DEF=$(1)/final.def EXTRACT_OUT=$(1)/view_slow.spef EXTRACT_RULES=$(platform)/rcx_patterns.rules \
  EXTRACT_LEFS="$(kit)/sg13g2_stdcell/lef/sg13g2_tech.lef $(kit)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(2)" \
  openroad -no_init -threads $(FLOW_THREADS) -exit flow/extract.tcl > $(1)/extract.log 2>&1 || { tail -5 $(1)/extract.log; exit 1; }
view_spefs = $(1)/view_slow.spef $(1)/view_typ.spef $(1)/view_fast.spef

$(call view_spefs,$(part)) &: $(part)/final.def flow/extract.tcl
	$(call view_extract,$(part),$(foreach sram,$(part_srams),$(kit)/sg13g2_sram/lef/$(sram).lef))

# Write the abstract and one timing view a session from the routed
# partition, without the port drivers
$(part)/views.sum: $(part)/final.odb $(call view_spefs,$(part)) $(PART_SDC) $(FLOW_LIBRARY) flow/fsync_part/abstract.tcl FORCE
	$(sum_inputs)
$(part)/fsync_part.lef $(part)/fsync_part_slow.lib &: $(part)/views.sum
	FLOW_CORNER=slow FSYNC_TIMING_VIEW=1 $(part_env) $(call pnr_run,flow/fsync_part/abstract.tcl,$(part)/abstract_slow.log)
$(part)/fsync_part_%.lib: $(part)/views.sum
	FLOW_CORNER=$* FSYNC_TIMING_VIEW=1 $(part_env) $(call pnr_run,flow/fsync_part/abstract.tcl,$(part)/abstract_$*.log)

# Top stages

top_env = FLOW_OUT=$(top) FLOW_THREADS=$(FLOW_THREADS) FLOW_NETLIST=$(TOP_NETLIST) FLOW_SDC=$(TOP_SDC) FLOW_SHIFT_SDC=$(TOP_SHIFT_SDC) FLOW_PART_DIR=$(part)

$(top)/floorplan.sum: $(TOP_NETLIST) $(TOP_SDC) $(part_views) $(FLOW_LIBRARY) flow/fsync_top/setup.tcl flow/fsync_top/floorplan.tcl FORCE
	$(sum_inputs)
$(top)/floorplan.odb: $(top)/floorplan.sum
	$(top_env) $(call pnr_run,flow/fsync_top/floorplan.tcl,$(top)/floorplan.log)

$(top)/pdn.sum: $(top)/floorplan.odb $(FLOW_LIBRARY) flow/fsync_top/setup.tcl flow/fsync_top/pdn.tcl FORCE
	$(sum_inputs)
$(top)/pdn.odb: $(top)/pdn.sum
	$(top_env) $(call pnr_run,flow/fsync_top/pdn.tcl,$(top)/pdn.log)

$(top)/place.sum: $(top)/pdn.odb $(TOP_SDC) $(FLOW_LIBRARY) flow/fsync_top/setup.tcl flow/fsync_top/place.tcl FORCE
	$(sum_inputs)
$(top)/place.odb $(top)/place.def $(top)/place.v &: $(top)/place.sum
	$(top_env) $(call pnr_run,flow/fsync_top/place.tcl,$(top)/place.log)

$(top)/place.png: $(top)/place.def flow/picture.tcl
	FLOW_LEVEL=fsync_top FLOW_OUT=$(top) FLOW_PART_DIR=$(part) FLOW_THREADS=$(FLOW_THREADS) FLOW_DEF=$< FLOW_PICTURE=$@ $(picture)

# Build the top's trees, route and finish

top_srams := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
TOP_CLOCK_LIBRARY := $(CLOCK_LIBRARY) flow/clock/htree.tcl

$(top)/cts.sum: $(top)/place.odb $(TOP_SDC) $(part_views) $(FLOW_LIBRARY) $(TOP_CLOCK_LIBRARY) flow/fsync_top/setup.tcl flow/fsync_top/cts.tcl FORCE
	$(sum_inputs)
$(top)/cts.odb: $(top)/cts.sum
	$(top_env) $(call pnr_run,flow/fsync_top/cts.tcl,$(top)/cts.log)

$(top)/shift.sum: $(top)/cts.odb $(TOP_SHIFT_SDC) $(FLOW_LIBRARY) flow/fsync_top/setup.tcl flow/fsync_top/shift.tcl FORCE
	$(sum_inputs)
$(top)/shift.odb: $(top)/shift.sum
	$(top_env) $(call pnr_run,flow/fsync_top/shift.tcl,$(top)/shift.log)

$(top)/route.sum: $(top)/shift.odb $(TOP_SDC) $(FLOW_LIBRARY) flow/fsync_top/setup.tcl flow/fsync_top/route.tcl FORCE
	$(sum_inputs)
$(top)/route.odb $(top)/route_global.def $(top)/route.guide $(top)/route.adjustments &: $(top)/route.sum
	$(top_env) $(call pnr_run,flow/fsync_top/route.tcl,$(top)/route.log)

$(top)/final.sum: $(top)/route.odb $(TOP_SDC) $(part_views) $(FLOW_LIBRARY) $(TOP_CLOCK_LIBRARY) flow/fsync_top/setup.tcl flow/fsync_top/finish.tcl FORCE
	$(sum_inputs)
$(top)/final.odb $(top)/final.def $(top)/final.v $(top)/final.spef &: $(top)/final.sum
	$(top_env) $(call pnr_run,flow/fsync_top/finish.tcl,$(top)/final.log)

$(top)/final.gds: $(top)/final.def $(part)/final.gds $(part)/fsync_part.lef flow/gds.py
	$(call merge_gds,$<,fsync_top,$(top_srams),--lef $(part)/fsync_part.lef --gds $(part)/final.gds,$@)

# Write the top's abstract and one timing view a session for the SoC, from
# the routed top and without the port drivers
$(call view_spefs,$(top)) &: $(top)/final.def $(part)/fsync_part.lef flow/extract.tcl
	$(call view_extract,$(top),$(foreach sram,$(top_srams),$(kit)/sg13g2_sram/lef/$(sram).lef) $(part)/fsync_part.lef)

$(top)/views.sum: $(top)/final.odb $(call view_spefs,$(top)) $(TOP_SDC) $(part_views) $(FLOW_LIBRARY) flow/fsync_top/setup.tcl flow/fsync_top/abstract.tcl FORCE
	$(sum_inputs)
$(top)/fsync_top.lef $(top)/fsync_top_slow.lib &: $(top)/views.sum
	FLOW_CORNER=slow FSYNC_TIMING_VIEW=1 $(top_env) $(call pnr_run,flow/fsync_top/abstract.tcl,$(top)/abstract_slow.log)
$(top)/fsync_top_%.lib: $(top)/views.sum
	FLOW_CORNER=$* FSYNC_TIMING_VIEW=1 $(top_env) $(call pnr_run,flow/fsync_top/abstract.tcl,$(top)/abstract_$*.log)

$(top)/final.png: $(top)/final.def flow/picture.tcl
	FLOW_LEVEL=fsync_top FLOW_OUT=$(top) FLOW_PART_DIR=$(part) FLOW_THREADS=$(FLOW_THREADS) FLOW_DEF=$< FLOW_PICTURE=$@ FLOW_PICTURE_WIRES=1 $(picture)

# The sample port buffers of u_part0's lowest pins, on the row under the
# partition
$(top)/sample_rows.png: $(top)/final.def flow/picture.tcl
	FLOW_LEVEL=fsync_top FLOW_OUT=$(top) FLOW_PART_DIR=$(part) FLOW_THREADS=$(FLOW_THREADS) FLOW_DEF=$< FLOW_PICTURE=$@ \
	  FLOW_PICTURE_WIRES=1 FLOW_PICTURE_AREA="480 0 540 30" FLOW_PICTURE_WIDTH=900 $(picture)

$(top)/congestion.png: $(top)/route_global.def $(top)/route.guide $(top)/route.adjustments $(part)/fsync_part.lef flow/congestion.py
	$(call congestion_map,$(top),$(foreach sram,$(top_srams),$(kit)/sg13g2_sram/lef/$(sram).lef) $(part)/fsync_part.lef,$@)

# Floorplan and scan targets

$(part)/check.rpt: $(part)/place.def scripts/check_floorplan.tcl flow/fsync_part/setup.tcl flow/die.tcl
	CHECK_LEVEL=fsync_part CHECK_DEF=$< CHECK_REPORT=$@.new FLOW_OUT=$(part) FLOW_THREADS=$(FLOW_THREADS) \
	  $(call pnr_run,scripts/check_floorplan.tcl,$(part)/check.log)
	mv $@.new $@

$(top)/check.rpt: $(top)/place.def scripts/check_floorplan.tcl flow/fsync_top/setup.tcl flow/die.tcl $(part)/fsync_part.lef
	CHECK_LEVEL=fsync_top CHECK_DEF=$< CHECK_REPORT=$@.new FLOW_OUT=$(top) FLOW_PART_DIR=$(part) FLOW_THREADS=$(FLOW_THREADS) \
	  $(call pnr_run,scripts/check_floorplan.tcl,$(top)/check.log)
	mv $@.new $@

# Hold the routed layouts to the same targets: utilization, outline and die
.PHONY: layout-check
layout-check: $(part)/final_check.rpt $(top)/final_check.rpt

$(part)/final_check.rpt: $(part)/final.def scripts/check_floorplan.tcl flow/fsync_part/setup.tcl flow/die.tcl
	CHECK_LEVEL=fsync_part CHECK_ROUTED=1 CHECK_DEF=$< CHECK_REPORT=$@.new FLOW_OUT=$(part) FLOW_THREADS=$(FLOW_THREADS) \
	  $(call pnr_run,scripts/check_floorplan.tcl,$(part)/final_check.log)
	mv $@.new $@

$(top)/final_check.rpt: $(top)/final.def scripts/check_floorplan.tcl flow/fsync_top/setup.tcl flow/die.tcl $(part)/fsync_part.lef
	CHECK_LEVEL=fsync_top CHECK_DEF=$< CHECK_REPORT=$@.new FLOW_OUT=$(top) FLOW_PART_DIR=$(part) FLOW_THREADS=$(FLOW_THREADS) \
	  $(call pnr_run,scripts/check_floorplan.tcl,$(top)/final_check.log)
	mv $@.new $@

# The routed top's check must fail on a top with a second cell on a sample net
.PHONY: layout-check-case
layout-check-case: $(top)/final.odb scripts/check_floorplan.tcl tests/cases/sample_cell/insert.tcl tests/cases/sample_cell/expected.txt
	@mkdir -p $(FLOW_BUILD)/sample_cell
	CASE_ODB=$(top)/final.odb CASE_DEF=$(FLOW_BUILD)/sample_cell/final.def FLOW_THREADS=$(FLOW_THREADS) \
	  $(call pnr_run,tests/cases/sample_cell/insert.tcl,$(FLOW_BUILD)/sample_cell/insert.log)
	@if CHECK_LEVEL=fsync_top CHECK_DEF=$(FLOW_BUILD)/sample_cell/final.def CHECK_REPORT=$(FLOW_BUILD)/sample_cell/check.rpt \
	    FLOW_OUT=$(FLOW_BUILD)/sample_cell FLOW_PART_DIR=$(part) FLOW_THREADS=$(FLOW_THREADS) \
	    $(call pnr_run,scripts/check_floorplan.tcl,$(FLOW_BUILD)/sample_cell/check.log); then \
	  echo "flow: the routed top check passed a top with a second cell on a sample net"; exit 1; fi
	@while read -r fault; do \
	  grep -qF -- "$$fault" $(FLOW_BUILD)/sample_cell/check.rpt || { echo "flow: the check missed: $$fault"; exit 1; }; \
	done < tests/cases/sample_cell/expected.txt
	@echo "flow: the routed top check failed the top with a second cell on a sample net"

# The check must fail on a small partition that breaks each target
flow-check-case: scripts/check_floorplan.tcl tests/cases/floorplan_bad/placed.def tests/cases/floorplan_bad/setup.tcl
	@mkdir -p $(FLOW_BUILD)/floorplan_bad
	@if CHECK_LEVEL=fsync_part CHECK_ROUTED=1 CHECK_DEF=tests/cases/floorplan_bad/placed.def \
	    CHECK_SETTINGS=tests/cases/floorplan_bad/setup.tcl CHECK_REPORT=$(FLOW_BUILD)/floorplan_bad/check.rpt \
	    FLOW_OUT=$(FLOW_BUILD)/floorplan_bad FLOW_THREADS=$(FLOW_THREADS) \
	    $(call pnr_run,scripts/check_floorplan.tcl,$(FLOW_BUILD)/floorplan_bad/check.log); then \
	  echo "flow: the floorplan check passed a bad case"; exit 1; fi
	@while read -r fault; do \
	  grep -qF -- "$$fault" $(FLOW_BUILD)/floorplan_bad/check.rpt || { echo "flow: the check missed: $$fault"; exit 1; }; \
	done < tests/cases/floorplan_bad/expected.txt
	@echo "flow: the floorplan check failed the bad case on every expected fault"
