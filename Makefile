# Dewberry-DME build

TOP = dme
ENTRIES ?= 32
VARIANT ?= base
VARIANTS = base strip
THREADS ?= 4
BUILD = build

SHELL = bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL = synth

# Kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef
SLOW_LIBS = $(foreach vt,LVT SLVT,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
TYPICAL_LIBS = $(foreach vt,LVT SLVT,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*)))
FAST_LIBS = $(foreach vt,LVT SLVT,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_FF_nldm_2*.lib*)))
MACROS = fakeregfile_32x46 fakeregfile_128x64
MACRO_LIBS = $(MACROS:%=$(LIB_DIR)/%.lib)
TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS = $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS = $(MACROS:%=$(LEF_DIR)/%.lef)

# Cells barred from synthesis and repair
# Every flop must have a scan twin for the swap after the floorplan, so the
# four-drive flops, the falling-edge flops, latches and the scan flops
# themselves are barred. The smallest drives follow the platform's own list.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* SDF*

# Design
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC = constraints/dme_func.sdc
SHIFT_SDC = constraints/dme_shift.sdc
SDC_FILES = $(sort $(wildcard constraints/*.sdc))
SIGNOFF = signoff

# Layout and sign-off
# Each outline is built once, for the 1.2 GHz grade, and judged by the
# sign-off of that grade and by the timing of the 1.0 GHz grade.
LAYOUT_NAME = $(VARIANT)
FINAL_DIR = $(BUILD)/$(VARIANT)
SIGNOFF_CONFIG = signoff/dme-fast.toml
SIGNOFF_NAME = dme-fast-$(VARIANT)
SLOW_GRADE_CONFIG = signoff/dme.toml

# The layout's scripts read these from the environment
export THREADS FLOW_HOME PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS
export SLOW_LIBS TYPICAL_LIBS FAST_LIBS MACRO_LIBS DONT_USE_CELLS FUNC_SDC SHIFT_SDC

include tools/tools.mk
-include flow/layout.mk
include scripts/checks.mk
include scripts/power_idle.mk
include scripts/dropin.mk


.PHONY: synth place ci-place eq eq-synth bench early early-synth model test signoff signoff-run xcheck fourstate clean FORCE

# Checksum stamps
# A stamp is rewritten only when the contents of its inputs change, so a
# step restarts from the stage that changed and not from file dates.
define refresh_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# Synthesis
# The netlist is replaced only when its contents change, so the layout
# does not restart for a synthesis that gave the same netlist.
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/dme.v

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call refresh_stamp,design.json $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk,$(ENTRIES) $(SLOW_LIBS) $(MACRO_LIBS) $(DONT_USE_CELLS) $(SYNTH_VERSION))

$(SYNTH_DIR)/synth.done: $(SYNTH_DIR)/inputs.sha256
	$(call SYNTH_RECIPE,$(SYNTH_DIR),$(RTL_FILES))
	@cmp -s $(SYNTH_DIR)/run/dme.v $(SYNTH_NETLIST) || cp $(SYNTH_DIR)/run/dme.v $(SYNTH_NETLIST)
	@touch $@

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.done ;

synth: $(SYNTH_NETLIST)

# Layout
# The layout's own rules come from flow/layout.mk, and write into
# $(BUILD)/$(VARIANT).
LAYOUT_DIR = $(BUILD)/$(VARIANT)
GPLACE_ODB = $(LAYOUT_DIR)/gplace.odb
PLACED_DEF = $(LAYOUT_DIR)/placed.def
PLACED_NETLIST = $(LAYOUT_DIR)/placed.v

place: $(PLACED_DEF) $(PLACED_NETLIST)

ci-place: $(LAYOUT_DIR)/gplace.def $(LAYOUT_DIR)/gplace.v $(LAYOUT_DIR)/gplace.gate

# Write DEF and netlist of the global placement for the checks
$(LAYOUT_DIR)/gplace.def $(LAYOUT_DIR)/gplace.v: $(GPLACE_ODB)
	$(EXPORT_RECIPE)

# Hold the global placement to the router's own end checks
$(LAYOUT_DIR)/gplace.gate: $(GPLACE_ODB) $(FUNC_SDC)
	$(GATE_RECIPE)

# Equivalence
# Proves the last netlist of the flow against the RTL. EQ_STAGE picks it:
# placed (the default) or gplace, where CI stops.
EQ_STAGE ?= placed
EQ_DIR = $(BUILD)/eq/$(VARIANT)-$(EQ_STAGE)
EQ_NETLIST = $(LAYOUT_DIR)/$(EQ_STAGE).v

$(BUILD)/eq/$(VARIANT)-$(EQ_STAGE)/inputs.sha256: $(EQ_NETLIST) FORCE
	$(call refresh_stamp,$(EQ_NETLIST) design.json $(RTL_FILES) tools/eq_hook.sh tools/eq_job.yaml,$(ENTRIES) $(SLOW_LIBS) $(EQ_VERSION))

$(BUILD)/eq/$(VARIANT)-$(EQ_STAGE)/pass: $(BUILD)/eq/$(VARIANT)-$(EQ_STAGE)/inputs.sha256 $(SYNTH_NETLIST)
	$(EQ_RECIPE)

eq: $(BUILD)/eq/$(VARIANT)-$(EQ_STAGE)/pass

# Equivalence of the synthesized netlist
$(BUILD)/eq/synth/inputs.sha256: $(SYNTH_NETLIST) FORCE
	$(call refresh_stamp,$(SYNTH_NETLIST) design.json $(RTL_FILES) tools/eq_hook.sh tools/eq_job.yaml,$(ENTRIES) $(SLOW_LIBS) $(EQ_VERSION))

$(BUILD)/eq/synth/pass: EQ_DIR = $(BUILD)/eq/synth
$(BUILD)/eq/synth/pass: EQ_NETLIST = $(SYNTH_NETLIST)
$(BUILD)/eq/synth/pass: $(BUILD)/eq/synth/inputs.sha256
	$(EQ_RECIPE)

eq-synth: $(BUILD)/eq/synth/pass

# Sign-off
# bench (with the mutants) and early judge what is built, so they run every
# time.
# Each writes its own folder, so that the whole sign-off's stays.
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) -D variant=$(VARIANT) --only lock,design,bench,mutants,coverage \
	  --out $(BUILD)/signoff/bench

EARLY_STAGE ?= placed
early: $(LAYOUT_DIR)/$(EARLY_STAGE).def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) -D variant=$(VARIANT) --early $<

early-synth: $(SYNTH_NETLIST)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) -D variant=$(VARIANT) --early $<

# Build both outlines to GDS with their views, then judge both side by
# side, each with half the threads: the full sign-off of the 1.2 GHz grade,
# and beside it the timing of the 1.0 GHz grade and the power at the other
# corners on the same layout, then the project's own checks and reports.
# Both layouts come first because the sign-off of each plants faults that
# read both. The timing of the 1.0 GHz grade runs beside the whole sign-off
# run because its clock check alone takes half an hour. Each outline's
# output goes to its own log, which is shown once both have ended.
# SIGNOFF_ARGS=--record renews the figures in runs/signoff.csv.
SIGNOFF_ARGS ?=
SLOW_GRADE_THREADS = $(shell echo $$(( ($(THREADS) + 1) / 2 )))

signoff:
	@status=0; \
	for variant in $(VARIANTS); do \
	  echo "== layout of $$variant"; \
	  $(MAKE) --no-print-directory VARIANT=$$variant final handoff || status=1; \
	done; \
	pids=""; \
	for variant in $(VARIANTS); do \
	  echo "== sign-off of $$variant, log in $(BUILD)/signoff-$$variant.log"; \
	  $(MAKE) --no-print-directory VARIANT=$$variant THREADS=$(SLOW_GRADE_THREADS) signoff-outline \
	    > $(BUILD)/signoff-$$variant.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for variant in $(VARIANTS); do \
	  cat $(BUILD)/signoff-$$variant.log; \
	done; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory fourstate || status=1; \
	exit $$status

# Judge one built outline
# The whole sign-off run, with the timing of the 1.0 GHz grade and the
# power at SS and FF beside it, then the project's own checks, reports and
# spare map.
signoff-outline:
	@status=0; \
	echo "== sign-off of $(VARIANT)"; \
	$(MAKE) --no-print-directory THREADS=$(SLOW_GRADE_THREADS) signoff-slow-grade \
	  > $(BUILD)/signoff-slow-grade-$(VARIANT).log 2>&1 & slow=$$!; \
	$(MAKE) --no-print-directory THREADS=$(SLOW_GRADE_THREADS) signoff-power-corners \
	  > $(BUILD)/signoff-power-corners-$(VARIANT).log 2>&1 & corners=$$!; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	wait $$slow || status=1; \
	wait $$corners || status=1; \
	echo "== timing of $(VARIANT) at 1.0 GHz"; \
	cat $(BUILD)/signoff-slow-grade-$(VARIANT).log; \
	cat $(BUILD)/signoff-power-corners-$(VARIANT).log; \
	$(MAKE) --no-print-directory EARLY_STAGE=final check-floorplan || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory reports || status=1; \
	$(MAKE) --no-print-directory spare-map || status=1; \
	exit $$status

.PHONY: signoff-outline

# One whole sign-off run of the outline that VARIANT names
signoff-run:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) -D variant=$(VARIANT) $(SIGNOFF_ARGS)

# The same layout against the 1.0 GHz grade's timing limits, in a folder
# of its own. Its design description differs from design.json only in the
# core clock's period.
SLOW_GRADE_DESIGN = $(BUILD)/design-1g0.json

$(SLOW_GRADE_DESIGN): design.json scripts/design_grade.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/design_grade.py --design design.json --clock clk --period-ns 1.0 --output $@

signoff-slow-grade: $(SLOW_GRADE_DESIGN)
	$(SIGNOFF) run $(SLOW_GRADE_CONFIG) -j $(THREADS) -D variant=$(VARIANT) --only timing \
	  --out $(BUILD)/signoff/dme-$(VARIANT)-1g0-timing

.PHONY: signoff-slow-grade

# Power and IR drop at the slow and fast corners
# The whole sign-off judges them at the typical corner. Each other corner
# runs in a folder of its own, both at once, and its figures are reported
# beside the sign-off's. Their verdicts are printed and not judged, since
# the limit on IR drop holds at the typical corner, so only a run that
# gives no figures fails this.
POWER_CORNERS = SS FF
CORNER_CONFIG = signoff/dme-fast-corner.toml

signoff-power-corners:
	@pids=""; \
	for corner in $(POWER_CORNERS); do \
	  $(SIGNOFF) run $(CORNER_CONFIG) -j $(SLOW_GRADE_THREADS) -D variant=$(VARIANT) -D corner=$$corner --only power,ir \
	    --out $(BUILD)/signoff/$(SIGNOFF_NAME)-$$corner > $(BUILD)/signoff-power-$(VARIANT)-$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid; done; \
	$(PYTHON) scripts/corner_figures.py --outline $(VARIANT) \
	  $(foreach corner,$(POWER_CORNERS),--run $(corner)=$(BUILD)/signoff/$(SIGNOFF_NAME)-$(corner)/report.json)

.PHONY: signoff-power-corners

# Pin tables
# Writes the pin tables document from the final layouts of both outlines.
# RUN names the run that built them, so that the document can name it.
PIN_TABLE = doc/pin_table.rst
PIN_TABLE_INPUTS = --base $(BUILD)/base/final.def --strip $(BUILD)/strip/final.def \
	--base-chains $(BUILD)/base/scan_chains.txt --strip-chains $(BUILD)/strip/scan_chains.txt

pin-table:
	@test -n "$(RUN)" || { echo "pin-table: name the run that built both layouts, as in RUN=2026-12-20-frozen-signoff"; exit 1; }
	$(PYTHON) scripts/pin_table.py --run $(RUN) $(PIN_TABLE_INPUTS) --output $(PIN_TABLE)

.PHONY: pin-table

# Four-state reset check
xcheck:
	bash tools/xcheck.sh

# Testbench runs in four states
# The generation bit has no reset, so these runs give it a power-up value.
fourstate:
	bash tools/fourstate.sh

# Protocol models, outside CI
model:
	bash models/run.sh

# CI
# Runs every step even after a failure, and ends with a count of steps.
TEST_STEPS = bench fourstate synth ci-place eq early check-floorplan

test:
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	  echo "== $$step"; \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory EQ_STAGE=gplace EARLY_STAGE=gplace $$step; then \
	    echo "== $$step passed in $$((SECONDS - start)) s"; passed=$$((passed + 1)); \
	  else \
	    echo "== $$step FAILED in $$((SECONDS - start)) s"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(BUILD)/synth $(BUILD)/eq $(BUILD)/signoff $(addprefix $(BUILD)/,$(VARIANTS))

FORCE:
