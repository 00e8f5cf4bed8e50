# Power breakdown

POWER_SIGNOFF_DIR ?= build/signoff
POWER_DIR := build/power
power_script := scripts/power/breakdown.py

# Split each level's sign-off power by cell group, from the power table and
# the routed netlist of the current build
.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(POWER_DIR)
	@echo "power: fsync_part from $(POWER_SIGNOFF_DIR)/fsync_part"
	set -o pipefail; python3 $(power_script) --instances $(POWER_SIGNOFF_DIR)/fsync_part/power/instances.tsv \
	  --report $(POWER_SIGNOFF_DIR)/fsync_part/report.json --netlist $(FLOW_BUILD)/fsync_part/final.v \
	  --constraints constraints/fsync_part.func.sdc | tee $(POWER_DIR)/fsync_part.rst
	@echo "power: fsync_top from $(POWER_SIGNOFF_DIR)/fsync_top"
	set -o pipefail; python3 $(power_script) --instances $(POWER_SIGNOFF_DIR)/fsync_top/power/instances.tsv \
	  --report $(POWER_SIGNOFF_DIR)/fsync_top/report.json --netlist $(FLOW_BUILD)/fsync_top/final.v \
	  --constraints constraints/fsync_top.func.sdc --block $(POWER_SIGNOFF_DIR)/fsync_part/report.json \
	  | tee $(POWER_DIR)/fsync_top.rst
	@echo "power: both levels add up, tables in $(POWER_DIR)"
