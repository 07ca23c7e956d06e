# Project checks of the final layout

PYTHON ?= python3
OPENROAD ?= openroad
YOSYS ?= yosys
IVERILOG ?= iverilog
VVP ?= vvp

# Reports
# Each check judges the final layout of the outline that VARIANT names and
# ends its report with a one-line summary. The checks rebuild nothing, so a
# missing layout fails them. The layout settings come from flow/layout.mk.
CHECKS_DIR = $(BUILD)/checks/$(LAYOUT_NAME)
CHECK_NAMES = scan vt-mix clocks utilization spares views
CHECK_REPORTS = scan vt_mix clocks utilization spares views/views
SIGNOFF_PARASITICS = $(BUILD)/signoff/$(SIGNOFF_NAME)/parasitics

.PHONY: checks check-scan check-vt-mix check-clocks check-utilization check-spares

# Run every check of the outline
# Each check runs even after another has failed, and the summaries close
# the run.
checks:
	@rm -f $(CHECK_REPORTS:%=$(CHECKS_DIR)/%.rpt)
	@status=0; \
	for check in $(CHECK_NAMES); do \
	  echo "== check $$check of $(VARIANT)"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$check || status=1; \
	done; \
	echo "== checks of $(VARIANT)"; \
	for report in $(CHECK_REPORTS); do \
	  tail -n 1 $(CHECKS_DIR)/$$report.rpt 2> /dev/null || echo "$$report $(VARIANT): FAIL, no report"; \
	done; \
	exit $$status

# Scan shift simulation through every chain
check-scan:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/scan.rpt
	@$(PYTHON) scripts/check_scan.py --outline $(VARIANT) --netlist $(FINAL_DIR)/final.v \
	  --chains $(FINAL_DIR)/scan_chains.txt --liberty $(TYPICAL_LIBS) --models sim \
	  --bench tests/scan/dme_scan_tb.sv --output $(CHECKS_DIR) \
	  --yosys $(YOSYS) --iverilog $(IVERILOG) --vvp $(VVP)

# Share of SLVT cells
check-vt-mix:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/vt_mix.rpt
	@$(PYTHON) scripts/check_vt_mix.py --outline $(VARIANT) --netlist $(FINAL_DIR)/final.v --output $(CHECKS_DIR)

# Clock insertion, skew, port registers and clock-pin slew at every corner
check-clocks:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/clocks.rpt
	@$(call layout_env,$(VARIANT)) $(PYTHON) scripts/check_clocks.py --outline $(VARIANT) \
	  --layout $(FINAL_DIR)/final.def --signoff-parasitics $(SIGNOFF_PARASITICS) --output $(CHECKS_DIR) \
	  --script scripts/check_clocks.tcl --openroad $(OPENROAD) --threads $(THREADS)

# Utilization of the core
check-utilization:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/utilization.rpt
	@$(call layout_env,$(VARIANT)) CHECK_DEF=$(FINAL_DIR)/final.def CHECK_OUTPUT=$(CHECKS_DIR) \
	  $(OPENROAD) -threads $(THREADS) -no_splash -exit scripts/check_utilization.tcl \
	  > $(CHECKS_DIR)/utilization.log 2>&1; \
	status=$$?; grep "^utilization" $(CHECKS_DIR)/utilization.log; exit $$status

# Spare cells
# Lists every spare with its state. Before the change no spare may drive a
# net beyond the scan chains, and after it only those that the change lists.
check-spares:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/spares.rpt
	@$(PYTHON) scripts/spare_report.py --outline $(LAYOUT_NAME) --def $(FINAL_DIR)/final.def \
	  --output $(CHECKS_DIR)/spares.rpt

# Reports
# Each report reads the final layout of the outline that VARIANT names,
# rebuilds nothing and ends with a one-line summary, so a missing layout
# fails it. OpenROAD cannot read the router's databases, which have a newer
# schema, so the repair report reads the final DEF.
REPORTS_DIR = $(BUILD)/reports/$(LAYOUT_NAME)
CLOCK_GATING_REPORT = $(PYTHON) scripts/clock_gating.py --outline $(VARIANT) \
	--liberty $(TYPICAL_LIBS) $(MACRO_LIBS) --top $(TOP) --sdc $(FUNC_SDC)
REPAIRS_REPORT = $(OPENROAD) -threads $(THREADS) -no_splash -exit scripts/repair_classes.tcl

.PHONY: reports report-clock-gating report-repairs report-path-classes report-power-vt report-power-classes

reports:
	@status=0; \
	for report in clock-gating repairs path-classes spare-cones power-vt power-classes power-idle; do \
	  echo "== report $$report of $(VARIANT)"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) report-$$report || status=1; \
	done; \
	exit $$status

# Registers behind a clock gate, and the reason for each ungated group
report-clock-gating:
	@mkdir -p $(REPORTS_DIR)
	@$(CLOCK_GATING_REPORT) --netlist $(FINAL_DIR)/final.v --rtl $(RTL_FILES) --output $(REPORTS_DIR)

# Hold, setup and port buffer cells by what they serve
report-repairs:
	@mkdir -p $(REPORTS_DIR)
	@$(call layout_env,$(VARIANT)) REPAIR_LAYOUT=$(FINAL_DIR)/final.def REPAIR_OUTPUT=$(REPORTS_DIR) \
	  $(REPAIRS_REPORT) > $(REPORTS_DIR)/repair_classes.log 2>&1; \
	status=$$?; grep "^repair classes" $(REPORTS_DIR)/repair_classes.log; exit $$status

# Setup slack by path class
# The classes that the 1.2 GHz grade watches: the store match, the tracker's
# phase, the event counters, the egress turn mask, the ingress correction,
# the register files and the ports of each edge. CLASS_STAGE names the
# database: the final layout is timed on the sign-off's parasitics at SS,
# a global route on its estimated wires, and a placement on estimated
# wires with ideal clocks.
CLASS_STAGE ?= final
CLASS_ENV = $(if $(filter final,$(CLASS_STAGE)),CLASS_SPEF=$(SIGNOFF_PARASITICS)/SS.spef) \
	$(if $(filter groute,$(CLASS_STAGE)),CLASS_WIRES=global_route) \
	$(if $(filter placed gplace,$(CLASS_STAGE)),CLASS_CLOCKS=ideal)

report-path-classes:
	@mkdir -p $(REPORTS_DIR)
	@$(call layout_env,$(VARIANT)) CLASS_DB=$(FINAL_DIR)/$(CLASS_STAGE).odb $(CLASS_ENV) \
	  CLASS_OUTPUT=$(REPORTS_DIR)/path_classes_$(CLASS_STAGE).rpt \
	  $(PNR_RUN) scripts/path_classes.tcl > $(REPORTS_DIR)/path_classes_$(CLASS_STAGE).log 2>&1; \
	status=$$?; grep "^path classes" $(REPORTS_DIR)/path_classes_$(CLASS_STAGE).log || echo "path classes: FAIL, see $(REPORTS_DIR)/path_classes_$(CLASS_STAGE).log"; exit $$status

# Measure the spare groups against the critical cones
# The cones are the standard cells on the worst setup path of each end
# below CONES_SLACK_PS at SS, timed on the sign-off's parasitics. The cell
# list feeds make spare-map.
CONES_DB ?= $(FINAL_DIR)/final.odb
CONES_SPEF ?= $(SIGNOFF_PARASITICS)/SS.spef
CONES_SLACK_PS ?= 60
CONES_MAX_PATHS ?= 200
CONES_LIST = $(REPORTS_DIR)/spare_cones.txt

report-spare-cones:
	@mkdir -p $(REPORTS_DIR)
	@rm -f $(REPORTS_DIR)/spare_cones.rpt $(CONES_LIST)
	@$(call layout_env,$(VARIANT)) CONES_DB=$(CONES_DB) CONES_SPEF=$(CONES_SPEF) \
	  CONES_SLACK_PS=$(CONES_SLACK_PS) CONES_MAX_PATHS=$(CONES_MAX_PATHS) \
	  CONES_OUTPUT=$(REPORTS_DIR)/spare_cones.rpt CONES_LIST=$(CONES_LIST) \
	  $(PNR_RUN) scripts/spare_cones.tcl > $(REPORTS_DIR)/spare_cones.log 2>&1; \
	status=$$?; grep "^spare cones" $(REPORTS_DIR)/spare_cones.log || echo "spare cones $(VARIANT): FAIL, see $(REPORTS_DIR)/spare_cones.log"; \
	if [ $$status -eq 0 ] && ! grep -q "^spare cones $(VARIANT):" $(REPORTS_DIR)/spare_cones.log; then status=1; fi; \
	exit $$status

.PHONY: report-spare-cones

# Power of the workload by threshold flavour
# Sums the sign-off's power of each instance, so that the SLVT cells'
# share of the leakage shows beside their share of the cells.
report-power-vt:
	@mkdir -p $(REPORTS_DIR)
	@$(PYTHON) scripts/power_by_vt.py --outline $(VARIANT) \
	  --instances $(BUILD)/signoff/$(SIGNOFF_NAME)/power/instances.tsv --output $(REPORTS_DIR)/power_vt.rpt

# Power of the workload by cell class at SS, TT and FF
# Each corner runs in a process of its own, on its own Liberty files and
# parasitics, with the sign-off's activity of the workload. POWER_DB and
# POWER_SIGNOFF can name a saved layout and its sign-off run, and
# POWER_OUTPUT the folder of their report. POWER_VCD takes the activity
# from a dump instead, with POWER_VCD_SCOPE the design's scope in it, and
# writes power_classes_idle.rpt.
POWER_DB ?= $(FINAL_DIR)/final.odb
POWER_SIGNOFF ?= $(BUILD)/signoff/$(SIGNOFF_NAME)
POWER_OUTPUT ?= $(REPORTS_DIR)
POWER_GRADE ?= 1.2
POWER_VCD ?=
POWER_VCD_SCOPE ?=

report-power-classes:
	@mkdir -p $(POWER_OUTPUT)
	@$(call layout_env,$(VARIANT)) DME_GRADE=$(POWER_GRADE) $(PYTHON) scripts/power_classes.py \
	  --outline $(VARIANT) --layout $(POWER_DB) --signoff $(POWER_SIGNOFF) --output $(POWER_OUTPUT) \
	  $(if $(POWER_VCD),--vcd $(POWER_VCD) --vcd-scope "$(POWER_VCD_SCOPE)") \
	  --script scripts/power_classes.tcl --run "$(PNR_RUN)"

.PHONY: report-power-classes

# Hand-off views as an integrator uses them
# Compares the abstract with the final DEF and GDS, and times every port
# through the timing models against the flat block at SS and FF. It
# rebuilds nothing, so missing views fail it.
STA ?= sta

check-views:
	@mkdir -p $(CHECKS_DIR)/views
	@$(PYTHON) scripts/check_views.py --outline $(VARIANT) --views $(FINAL_DIR)/handoff \
	  --layout $(FINAL_DIR)/final.def --netlist $(FINAL_DIR)/final.v --constraints $(FUNC_SDC) \
	  --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt --slow-libs "$(SLOW_LIBS)" --fast-libs "$(FAST_LIBS)" \
	  --macro-libs "$(MACRO_LIBS)" --sta $(STA) --script scripts/check_views.tcl --threads $(THREADS) \
	  --output $(CHECKS_DIR)/views

.PHONY: check-views
