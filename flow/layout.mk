# Layout stages
# Included by the Makefile. Each outline (base, strip) builds in
# $(BUILD)/OUTLINE from the synthesized netlist, so both can be made in one
# call. Prerequisites are expanded a second time because the Makefile sets
# the netlist and constraint paths after it includes this file.

.SECONDEXPANSION:

layout_env = LAYOUT_VARIANT=$(1) LAYOUT_DIR=$(BUILD)/$(1) THREADS=$(THREADS) \
	NETLIST=$(SYNTH_NETLIST) FUNC_SDC=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
	SLOW_LIBS="$(SLOW_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" DONT_USE_CELLS="$(DONT_USE_CELLS)"

FLOORPLAN_SCRIPTS = flow/settings.tcl flow/floorplan.tcl flow/tracks.tcl flow/macros.tcl \
	flow/grid.tcl flow/pins.tcl flow/scan_swap.tcl
GPLACE_SCRIPTS = flow/settings.tcl flow/gplace.tcl flow/parasitics.tcl flow/routing.tcl \
	flow/scan_stitch.tcl flow/supply_check.tcl
DPLACE_SCRIPTS = flow/settings.tcl flow/dplace.tcl flow/parasitics.tcl flow/routing.tcl \
	flow/supply_check.tcl flow/congestion.tcl

# Run one stage script of an outline
# The log stays beside the database, and its tail is shown on a failure.
define LAYOUT_STAGE
	@mkdir -p $(BUILD)/$*
	@echo "layout: $(1) of $*"
	@start=$$SECONDS; \
	$(call layout_env,$*) $(PNR_RUN) flow/$(1).tcl > $(BUILD)/$*/$(1).log 2>&1 \
	  || { tail -20 $(BUILD)/$*/$(1).log; exit 1; }; \
	echo "layout: $(1) of $* took $$((SECONDS - start)) s"
endef

# Floorplan, pins, macros, grid, taps and scan flops
$(BUILD)/%/floorplan.odb: $$(SYNTH_NETLIST) $(FLOORPLAN_SCRIPTS)
	$(call LAYOUT_STAGE,floorplan)

# Global placement and scan stitching
$(BUILD)/%/gplace.odb $(BUILD)/%/scan_chains.txt: $(BUILD)/%/floorplan.odb $$(FUNC_SDC) $(GPLACE_SCRIPTS)
	$(call LAYOUT_STAGE,gplace)

# Repair, detailed placement, timing and congestion
$(BUILD)/%/placed.odb $(BUILD)/%/placed.def $(BUILD)/%/placed.v $(BUILD)/%/timing.rpt $(BUILD)/%/congestion.rpt: \
		$(BUILD)/%/gplace.odb $$(FUNC_SDC) $(DPLACE_SCRIPTS)
	$(call LAYOUT_STAGE,dplace)
	@grep -h "worst" $(BUILD)/$*/timing.rpt $(BUILD)/$*/congestion.rpt

# Picture of the placed design
$(BUILD)/%/layout.png: $(BUILD)/%/placed.def flow/picture.tcl flow/settings.tcl
	@echo "layout: picture of $*"
	@$(call layout_env,$*) $(PICTURE_RUN) flow/picture.tcl > $(BUILD)/$*/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/picture.log; exit 1; }

# Pin-location diff of the strip outline against the base
$(BUILD)/strip/pin_diff.txt: $(BUILD)/base/placed.def $(BUILD)/strip/placed.def flow/pin_diff.py
	python3 flow/pin_diff.py $(BUILD)/base/placed.def $(BUILD)/strip/placed.def --output $@

# Floorplan and scan check
# Runs on the DEF of the stage that EARLY_STAGE names, with the settings of
# the outline that VARIANT names.
check-floorplan: $$(BUILD)/$$(VARIANT)/$$(EARLY_STAGE).def $$(BUILD)/$$(VARIANT)/scan_chains.txt \
		scripts/check_floorplan.tcl flow/settings.tcl
	@$(call layout_env,$(VARIANT)) CHECK_DEF=$< $(OPENROAD) -threads $(THREADS) -no_splash -exit \
	  scripts/check_floorplan.tcl 2>&1 | grep -v "^\[INFO"

# The placed layout of one outline, with its picture, and the diff of both
layout: $(BUILD)/$(VARIANT)/placed.def $(BUILD)/$(VARIANT)/placed.v $(BUILD)/$(VARIANT)/layout.png

layout-all: $(BUILD)/base/layout.png $(BUILD)/strip/layout.png $(BUILD)/strip/pin_diff.txt

.PHONY: check-floorplan layout layout-all
.NOTINTERMEDIATE: $(BUILD)/%/floorplan.odb $(BUILD)/%/gplace.odb $(BUILD)/%/scan_chains.txt \
	$(BUILD)/%/placed.odb $(BUILD)/%/placed.def $(BUILD)/%/placed.v
