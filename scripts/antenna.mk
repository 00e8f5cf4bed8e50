# Antennas across the partition edge, by the kit's stricter deck

ANTENNA_THREADS ?= 4
ANTENNA_TOLERANCE ?= 220
ANTENNA_DIR := build/antenna
ANTENNA_LEVELS ?= fsync_part fsync_top
antenna_kit_deck := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
antenna_summary := python3 scripts/antenna/summary.py --tolerance $(ANTENNA_TOLERANCE)

# Run the deck: $(call antenna_run,GDS,TOP,OUT STEM)
antenna_run = klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(1)) -rd topcell=$(2) \
  -rd report=$(abspath $(3)).lyrdb -rd threads=$(ANTENNA_THREADS) > $(3).log 2>&1 \
  || { echo "antenna: the deck stopped on $(1), see $(3).log"; exit 1; }

.PHONY: antenna-strict antenna-strict-case

# Take the layouts as made, so that a run beside other steps never
# revisits the flow's stages
antenna_layouts_made := $(foreach file,$(part)/final.gds $(part)/fsync_part.lef $(top)/final.def $(top)/final.gds,-o $(file))

antenna-strict: $(foreach level,$(ANTENNA_LEVELS),$(ANTENNA_DIR)/$(level).txt)
	@cat $^ | grep "^antenna "

# Build the stricter deck from the installed kit
$(ANTENNA_DIR)/strict.drc: $(antenna_kit_deck) scripts/antenna/strict_deck.py
	python3 scripts/antenna/strict_deck.py --kit-deck $< --out $@

$(ANTENNA_DIR)/fsync_part.lyrdb: $(part)/final.gds $(ANTENNA_DIR)/strict.drc
	@echo "antenna: fsync_part from $< at $$(date +%T)"
	$(call antenna_run,$<,fsync_part,$(ANTENNA_DIR)/fsync_part)

$(ANTENNA_DIR)/fsync_top.lyrdb: $(TOP_LAYOUT_DIR)/final.gds $(ANTENNA_DIR)/strict.drc
	@echo "antenna: fsync_top from $< at $$(date +%T)"
	$(call antenna_run,$<,fsync_top,$(ANTENNA_DIR)/fsync_top)

$(ANTENNA_DIR)/%.txt: $(ANTENNA_DIR)/%.lyrdb scripts/antenna/summary.py
	$(antenna_summary) --report $< --level $* --out $@.new
	mv $@.new $@

# The check must fail on the routed top with its partition diodes taken out
antenna_bad := $(ANTENNA_DIR)/no_partition_diodes
antenna-strict-case: $(ANTENNA_DIR)/strict.drc scripts/antenna/summary.py scripts/antenna/drop_diodes.py $(TOP_LAYOUT_DIR)/final.def $(part)/final.gds
	@mkdir -p $(antenna_bad)
	python3 scripts/antenna/drop_diodes.py --def $(TOP_LAYOUT_DIR)/final.def --out $(antenna_bad)/final.def
	$(call merge_gds,$(antenna_bad)/final.def,fsync_top,$(top_srams),--lef $(part)/fsync_part.lef --gds $(part)/final.gds,$(antenna_bad)/final.gds)
	$(call antenna_run,$(antenna_bad)/final.gds,fsync_top,$(antenna_bad)/fsync_top)
	@if $(antenna_summary) --report $(antenna_bad)/fsync_top.lyrdb --level fsync_top --out $(antenna_bad)/fsync_top.txt; then \
	  echo "antenna: the check passed the top without its partition diodes"; exit 1; fi
	@grep -q "over $(ANTENNA_TOLERANCE)" $(antenna_bad)/fsync_top.txt || { echo "antenna: the bad case failed without a ratio over the tolerance"; exit 1; }
	@echo "antenna: the check failed the top without its partition diodes, $$(grep -c '^FAIL Ant' $(antenna_bad)/fsync_top.txt) markers listed"
