# Layout stages
# Included by the Makefile. Each outline (base, strip) builds in
# $(BUILD)/OUTLINE from the synthesized netlist, so both can be made in one
# call. Prerequisites are expanded a second time because the Makefile sets
# the netlist and constraint paths after it includes this file.

.SECONDEXPANSION:

layout_env = LAYOUT_VARIANT=$(firstword $(subst /, ,$(1))) LAYOUT_DIR=$(BUILD)/$(1) THREADS=$(THREADS) \
	NETLIST=$(SYNTH_NETLIST) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
	SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" TYPICAL_LIBS="$(TYPICAL_LIBS)" \
	MACRO_LIBS="$(MACRO_LIBS)" DONT_USE_CELLS="$(DONT_USE_CELLS)"

FLOORPLAN_SCRIPTS = flow/settings.tcl flow/outline.tcl flow/floorplan.tcl flow/tracks.tcl flow/macros.tcl \
	flow/grid.tcl flow/pins.tcl flow/scan_swap.tcl
GPLACE_SCRIPTS = flow/settings.tcl flow/outline.tcl flow/gplace.tcl flow/parasitics.tcl flow/routing.tcl \
	flow/scan_stitch.tcl flow/spares.tcl flow/supply_check.tcl
DPLACE_SCRIPTS = flow/settings.tcl flow/outline.tcl flow/dplace.tcl flow/parasitics.tcl flow/routing.tcl \
	flow/supply_check.tcl flow/congestion.tcl flow/congestion_map.tcl flow/port_buffers.tcl
TIMING_SCRIPTS = flow/settings.tcl flow/outline.tcl flow/corners.tcl flow/modes.tcl flow/parasitics.tcl \
	flow/routing.tcl flow/supply_check.tcl flow/timing_report.tcl
CTS_SCRIPTS = $(TIMING_SCRIPTS) flow/cts.tcl flow/clock_nets.tcl flow/scan_order.tcl flow/clock_report.tcl
GROUTE_SCRIPTS = $(TIMING_SCRIPTS) flow/groute.tcl flow/congestion.tcl flow/congestion_map.tcl
ROUTE_SCRIPTS = $(TIMING_SCRIPTS) flow/route.tcl flow/pin_access.tcl flow/route_check.tcl
ECO_SCRIPTS = $(TIMING_SCRIPTS) flow/eco.tcl flow/pin_access.tcl
RECOVER_SCRIPTS = $(TIMING_SCRIPTS) flow/recover.tcl
FINAL_SCRIPTS = $(TIMING_SCRIPTS) flow/final.tcl flow/route_check.tcl flow/clock_report.tcl flow/port_buffers.tcl
HANDOFF_SCRIPTS = flow/settings.tcl flow/outline.tcl flow/handoff.tcl flow/corners.tcl flow/modes.tcl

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
$(BUILD)/%/gplace.odb $(BUILD)/%/gplace_chains.txt: $(BUILD)/%/floorplan.odb $$(FUNC_SDC) $(GPLACE_SCRIPTS)
	$(call LAYOUT_STAGE,gplace)

# Repair, detailed placement, timing and congestion
$(BUILD)/%/placed.odb $(BUILD)/%/placed.def $(BUILD)/%/placed.v $(BUILD)/%/timing.rpt $(BUILD)/%/congestion.rpt: \
		$(BUILD)/%/gplace.odb $$(FUNC_SDC) $(DPLACE_SCRIPTS)
	$(call LAYOUT_STAGE,dplace)
	@grep -h "worst" $(BUILD)/$*/timing.rpt $(BUILD)/$*/congestion.rpt

# Clock tree, timing repair and legal placement
$(BUILD)/%/cts.odb $(BUILD)/%/cts.rpt $(BUILD)/%/scan_chains.txt: $(BUILD)/%/placed.odb $$(FUNC_SDC) $$(SHIFT_SDC) $(CTS_SCRIPTS)
	$(call LAYOUT_STAGE,cts)
	@grep -h "^Worst" $(BUILD)/$*/cts.rpt

# Global route, repair and congestion
$(BUILD)/%/groute.odb $(BUILD)/%/groute.def $(BUILD)/%/groute.rpt $(BUILD)/%/groute_congestion.rpt \
		$(BUILD)/%/groute_congestion.png: \
		$(BUILD)/%/cts.odb $$(FUNC_SDC) $$(SHIFT_SDC) $(GROUTE_SCRIPTS)
	$(call LAYOUT_STAGE,groute)
	@grep -h "^timing:\|worst column" $(BUILD)/$*/groute.log

# Detailed route and fill
$(BUILD)/%/route.odb $(BUILD)/%/route.rpt: $(BUILD)/%/groute.odb $$(FUNC_SDC) $$(SHIFT_SDC) $(ROUTE_SCRIPTS)
	$(call LAYOUT_STAGE,route)
	@grep -h "^route check\|^timing:.*WNS" $(BUILD)/$*/route.log

# Repair on the routed design and fill
$(BUILD)/%/repaired.odb $(BUILD)/%/repaired.rpt: $(BUILD)/%/route.odb $$(FUNC_SDC) $$(SHIFT_SDC) $(ECO_SCRIPTS)
	$(call LAYOUT_STAGE,eco)
	@grep -h "^timing:.*WNS" $(BUILD)/$*/eco.log

# Leakage recovery on the repaired design
$(BUILD)/%/recover_swaps.txt: $(BUILD)/%/repaired.odb $$(FUNC_SDC) $$(SHIFT_SDC) $(RECOVER_SCRIPTS)
	$(call LAYOUT_STAGE,recover)
	@grep -h "^recover: \(before\|after\|wrote\)" $(BUILD)/$*/recover.log

# The final layout with the swaps, and its reports
$(BUILD)/%/final.odb $(BUILD)/%/final.def $(BUILD)/%/final.v $(BUILD)/%/final.rpt: \
		$(BUILD)/%/recover_swaps.txt $$(FUNC_SDC) $$(SHIFT_SDC) $(FINAL_SCRIPTS)
	$(call LAYOUT_STAGE,final)
	@grep -h "^route check\|^timing:.*WNS\|^clocks: worst\|without a buffer" $(BUILD)/$*/final.log

# GDS of the final DEF
# KLayout merges the kit's cell layouts into the routed DEF with the
# platform's layer map. The register files have no layout and stay black
# boxes.
KLAYOUT ?= klayout
CELL_GDS = $(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
empty :=
STREAM_ALLOW_EMPTY = $(subst $(empty) $(empty),|,$(MACROS))

$(BUILD)/%/final.gds: $(BUILD)/%/final.def flow/stream.py
	@echo "layout: GDS of $*"
	@$(KLAYOUT) -zz -r flow/stream.py -rd def_file=$< -rd gds_file=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd "lef_files=$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd "cell_gds_files=$(CELL_GDS)" \
	  -rd "allow_empty=$(STREAM_ALLOW_EMPTY)" -rd top_cell=$(TOP) > $(BUILD)/$*/stream.log 2>&1 \
	  || { rm -f $@; tail -20 $(BUILD)/$*/stream.log; exit 1; }
	@grep -h "^stream: wrote" $(BUILD)/$*/stream.log

# Hand-off views
# The constraints, abstract and netlist come from one session, and each
# corner's parasitics and timing model from a session of its own.
HANDOFF_CORNERS = SS TT FF

# Commit of the views
# The last commit that changed an input of the layout, so that committing
# the views leaves their header alone. Uncommitted changes to the inputs
# are named as well. The stamp is rewritten only when this changes.
VIEW_INPUTS = rtl constraints flow tools design.json Makefile
VIEW_COMMIT := $(shell git log -1 --abbrev=12 --format=%h -- $(VIEW_INPUTS) 2> /dev/null)$(if \
	$(shell git status --porcelain -- $(VIEW_INPUTS) 2> /dev/null), with uncommitted changes)

$(BUILD)/%/handoff/commit.txt: $$(if $$(findstring |$$(VIEW_COMMIT)|,|$$(file <$$@)|),,FORCE)
	@test -n "$(firstword $(VIEW_COMMIT))" || { echo "handoff: git gives no commit for the layout's inputs"; exit 1; }
	@mkdir -p $(@D)
	@echo "$(VIEW_COMMIT)" > $@
	@echo "handoff: views of $* from commit $(VIEW_COMMIT)"

.NOTINTERMEDIATE: $(BUILD)/%/handoff/commit.txt

# Put the project's header on a view
# The router writes its name and version on the first line, which gives
# way to the make target, the script and the commit. $(1) is the view, $(2)
# the script that wrote it and $(3) a note, which may be empty.
define VIEW_HEADER
	@view=$(1); case $$view in *.lib) open='/*'; close=' */';; *) open='#'; close='';; esac; \
	case "$$(head -n 1 $$view)" in "$$open"*"$$close") ;; \
	  *) echo "handoff: $$view does not start with a comment line"; exit 1;; esac; \
	{ for line in "Dewberry-DME hand-off view $(notdir $(1)), $* outline, 1.2 GHz grade" \
	    "Made by make handoff VARIANT=$*, $(2)" \
	    "From the layout's inputs at commit $$(cat $(BUILD)/$*/handoff/commit.txt)" $(3); do \
	    echo "$$open $$line$$close"; done; tail -n +2 $$view; } > $$view.new && mv $$view.new $$view
endef

# Note in the timing models
# The model writer leaves the derates out of the clock-to-output arcs but
# keeps them in the setup and hold arcs, so the chip must derate the former.
MODEL_NOTE = "Clock-to-output arcs carry no derate for on-chip variation, so the chip's derates apply to them." \
	"Setup and hold arcs carry the block's own."

$(BUILD)/%/handoff/dme.sdc $(BUILD)/%/handoff/model.sdc $(BUILD)/%/handoff/dme.lef: \
		$(BUILD)/%/final.odb $(BUILD)/%/handoff/commit.txt $$(FUNC_SDC) $$(SHIFT_SDC) $(HANDOFF_SCRIPTS)
	$(call LAYOUT_STAGE,handoff)
	$(call VIEW_HEADER,$(BUILD)/$*/handoff/dme.lef,flow/handoff.tcl)
	$(call VIEW_HEADER,$(BUILD)/$*/handoff/dme.sdc,flow/handoff.tcl)

$(BUILD)/%/handoff/dme_SS.lib $(BUILD)/%/handoff/dme_TT.lib $(BUILD)/%/handoff/dme_FF.lib: \
		$(BUILD)/%/handoff/model.sdc $(BUILD)/%/handoff/commit.txt flow/settings.tcl flow/outline.tcl \
		flow/handoff_model.tcl
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "layout: $$corner model of $*"; \
	  HANDOFF_CORNER=$$corner $(call layout_env,$*) $(PNR_RUN) flow/handoff_model.tcl \
	    > $(BUILD)/$*/handoff_$$corner.log 2>&1 || { tail -20 $(BUILD)/$*/handoff_$$corner.log; exit 1; }; \
	done
	$(call VIEW_HEADER,$(BUILD)/$*/handoff/dme_SS.lib,flow/handoff_model.tcl,$(MODEL_NOTE))
	$(call VIEW_HEADER,$(BUILD)/$*/handoff/dme_TT.lib,flow/handoff_model.tcl,$(MODEL_NOTE))
	$(call VIEW_HEADER,$(BUILD)/$*/handoff/dme_FF.lib,flow/handoff_model.tcl,$(MODEL_NOTE))

$(BUILD)/%/handoff/dme.gds: $(BUILD)/%/final.gds
	cp $< $@

# Pin-location diff of the final strip outline against the final base
$(BUILD)/strip/handoff/pin_diff.txt: $(BUILD)/base/final.def $(BUILD)/strip/final.def flow/pin_diff.py
	@mkdir -p $(@D)
	python3 flow/pin_diff.py $(BUILD)/base/final.def $(BUILD)/strip/final.def --output $@

# Picture of the placed design
# Cells take the colour of their unit, and the log repeats the legend.
$(BUILD)/%/layout.png: $(BUILD)/%/placed.def flow/picture.tcl flow/settings.tcl flow/outline.tcl
	@echo "layout: picture of $*"
	@start=$$SECONDS; \
	$(call layout_env,$*) $(PICTURE_RUN) flow/picture.tcl > $(BUILD)/$*/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/picture.log; exit 1; }; \
	grep -h "^picture: legend\|^picture: wrote" $(BUILD)/$*/picture.log; \
	echo "layout: picture of $* took $$((SECONDS - start)) s"

# Picture of the routed design
$(BUILD)/%/final.png: $(BUILD)/%/final.def flow/picture.tcl flow/settings.tcl flow/outline.tcl
	@echo "layout: picture of the routed $*"
	@start=$$SECONDS; \
	$(call layout_env,$*) PICTURE_STAGE=final $(PICTURE_RUN) flow/picture.tcl > $(BUILD)/$*/final_picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/final_picture.log; exit 1; }; \
	grep -h "^picture: wrote" $(BUILD)/$*/final_picture.log; \
	echo "layout: picture of the routed $* took $$((SECONDS - start)) s"

# Draw the critical cones over the spare groups
# Run make report-spare-cones first, because the picture reads its cone
# list. PICTURE_FILE and PICTURE_RESOLUTION give a second copy (such as the
# small one kept in the run records), which is redrawn on every call. The
# logs are placed beside the cone report.
SPARE_MAP_RESOLUTION = 0.05

$(BUILD)/%/spare_map.png: $(BUILD)/%/final.def $$(wildcard $(BUILD)/reports/$$*/spare_cones.txt) \
		flow/picture.tcl flow/settings.tcl flow/outline.tcl $(if $(PICTURE_FILE),FORCE)
	@test -f $(BUILD)/reports/$*/spare_cones.txt \
	  || { echo "layout: no cone list $(BUILD)/reports/$*/spare_cones.txt, make report-spare-cones VARIANT=$* first"; exit 1; }
	@echo "layout: spare map of the routed $*"
	@start=$$SECONDS; log=$(BUILD)/reports/$*/$(if $(PICTURE_FILE),small_)spare_map.log; \
	$(call layout_env,$*) PICTURE_STAGE=final PICTURE_CONES=$(BUILD)/reports/$*/spare_cones.txt \
	  PICTURE_FILE=$(or $(PICTURE_FILE),$@) PICTURE_RESOLUTION=$(or $(PICTURE_RESOLUTION),$(SPARE_MAP_RESOLUTION)) \
	  $(PICTURE_RUN) flow/picture.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	grep -h "^picture: legend\|^picture: wrote" $$log; \
	echo "layout: spare map of the routed $* took $$((SECONDS - start)) s"

spare-map: $(FINAL_DIR)/spare_map.png

.PHONY: spare-map

# Pin-location diff of the strip outline against the base
$(BUILD)/strip/pin_diff.txt: $(BUILD)/base/placed.def $(BUILD)/strip/placed.def flow/pin_diff.py
	python3 flow/pin_diff.py $(BUILD)/base/placed.def $(BUILD)/strip/placed.def --output $@

# Floorplan and scan check
# Runs on the DEF of the stage that EARLY_STAGE names, with the settings of
# the outline that VARIANT names. Chains are listed once at global placement
# and again, in their final order, after the clock tree.
CHAIN_LISTING = $(if $(filter gplace placed,$(EARLY_STAGE)),gplace_chains.txt,scan_chains.txt)

CHECK_DIR = $(if $(filter final,$(EARLY_STAGE)),$(FINAL_DIR),$(BUILD)/$(VARIANT))

check-floorplan: $$(CHECK_DIR)/$$(EARLY_STAGE).def $$(CHECK_DIR)/$$(CHAIN_LISTING) \
		scripts/check_floorplan.tcl scripts/power_sources.py flow/settings.tcl flow/outline.tcl
	@$(call layout_env,$(VARIANT)) CHECK_DEF=$< CHECK_STAGE=$(EARLY_STAGE) CHECK_CHAINS=$(CHECK_DIR)/$(CHAIN_LISTING) $(OPENROAD) -threads $(THREADS) -no_splash -exit \
	  scripts/check_floorplan.tcl 2>&1 | grep -v "^\[INFO"
	@$(PYTHON) scripts/power_sources.py --check

# The final layout of one outline, and its hand-off views
final: $(FINAL_DIR)/final.def $(FINAL_DIR)/final.v $(FINAL_DIR)/final.gds $(FINAL_DIR)/final.png

handoff: final $(addprefix $(FINAL_DIR)/handoff/,dme.sdc dme.lef dme_SS.lib dme_TT.lib dme_FF.lib dme.gds) \
	$(if $(filter strip,$(VARIANT)),$(FINAL_DIR)/handoff/pin_diff.txt)

# Copy the text views of one outline into views/ for a commit
# Views built from uncommitted inputs are refused, because a clean clone of
# the commit could not build them again.
COMMITTED_VIEWS = dme.lef dme_SS.lib dme_TT.lib dme_FF.lib dme.sdc

views: handoff
	@if grep -q "uncommitted" $(FINAL_DIR)/handoff/commit.txt; then \
	  echo "views: $(VARIANT) was built from uncommitted inputs, so commit them and run make views again"; \
	  exit 1; \
	fi
	@mkdir -p views/$(VARIANT)
	@cp $(addprefix $(FINAL_DIR)/handoff/,$(COMMITTED_VIEWS)) views/$(VARIANT)/
	@echo "views: copied $(COMMITTED_VIEWS) of $(LAYOUT_NAME) from commit $$(cat $(FINAL_DIR)/handoff/commit.txt)"

.PHONY: views

# Small pictures of both routed outlines for the records in runs/
pictures: $(BUILD)/base/final.def $(BUILD)/strip/final.def flow/picture.tcl
	@for variant in base strip; do \
	  echo "layout: small picture of the routed $$variant"; \
	  $(call layout_env,$$variant) PICTURE_STAGE=final PICTURE_RESOLUTION=0.25 PICTURE_FILE=runs/dme-$$variant.png \
	    $(PICTURE_RUN) flow/picture.tcl > $(BUILD)/$$variant/small_picture.log 2>&1 \
	    || { tail -20 $(BUILD)/$$variant/small_picture.log; exit 1; }; \
	done

# The placed layout of one outline, with its picture, and the diff of both
layout: $(BUILD)/$(VARIANT)/placed.def $(BUILD)/$(VARIANT)/placed.v $(BUILD)/$(VARIANT)/layout.png

layout-all: $(BUILD)/base/layout.png $(BUILD)/strip/layout.png $(BUILD)/strip/pin_diff.txt

.PHONY: check-floorplan layout layout-all final handoff pictures
.NOTINTERMEDIATE: $(BUILD)/%/floorplan.odb $(BUILD)/%/gplace.odb $(BUILD)/%/gplace_chains.txt $(BUILD)/%/scan_chains.txt \
	$(BUILD)/%/placed.odb $(BUILD)/%/placed.def $(BUILD)/%/placed.v $(BUILD)/%/cts.odb \
	$(BUILD)/%/groute.odb $(BUILD)/%/groute.def $(BUILD)/%/route.odb $(BUILD)/%/repaired.odb \
	$(BUILD)/%/recover_swaps.txt $(BUILD)/%/final.odb \
	$(BUILD)/%/final.def $(BUILD)/%/final.v $(BUILD)/%/final.gds $(BUILD)/%/handoff/model.sdc
