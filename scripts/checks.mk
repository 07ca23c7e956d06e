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
CHECKS_DIR = $(BUILD)/checks/$(VARIANT)
CHECK_NAMES = scan vt-mix clocks utilization
CHECK_REPORTS = scan vt_mix clocks utilization
FINAL_DIR = $(BUILD)/$(VARIANT)
SIGNOFF_PARASITICS = $(BUILD)/signoff/dme-$(VARIANT)/parasitics

.PHONY: checks check-scan check-vt-mix check-clocks check-utilization checks-faults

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

# Bad inputs
# Each check must fail on a bad input, end on a FAIL summary and name the
# fault in its output. The cases are built from the final layout of the
# outline into $(BUILD)/checks/faults.
FAULTS_DIR = $(BUILD)/checks/faults

define expect_failure
	@echo "== fault $(1)"
	@mkdir -p $(FAULTS_DIR)/$(1)
	@if $(2) > $(FAULTS_DIR)/$(1).log 2>&1; then \
	  tail -n 3 $(FAULTS_DIR)/$(1).log; echo "fault $(1): the check passed it"; exit 1; \
	elif ! tail -n 1 $(FAULTS_DIR)/$(1).log | grep -q "FAIL" || ! grep -q "$(3)" $(FAULTS_DIR)/$(1).log; then \
	  tail -n 3 $(FAULTS_DIR)/$(1).log; echo "fault $(1): the check failed without naming '$(3)'"; exit 1; \
	fi
	@tail -n 1 $(FAULTS_DIR)/$(1).log
	@echo "fault $(1): caught"
endef

SCAN_CHECK = $(PYTHON) scripts/check_scan.py --outline $(VARIANT) --liberty $(TYPICAL_LIBS) --models sim \
	--bench tests/scan/dme_scan_tb.sv --yosys $(YOSYS) --iverilog $(IVERILOG) --vvp $(VVP)
CLOCKS_CHECK = $(call layout_env,$(VARIANT)) $(PYTHON) scripts/check_clocks.py --outline $(VARIANT) \
	--script scripts/check_clocks.tcl --openroad $(OPENROAD) --threads $(THREADS)
UTILIZATION_CHECK = $(OPENROAD) -threads $(THREADS) -no_splash -exit scripts/check_utilization.tcl

checks-faults:
	@mkdir -p $(FAULTS_DIR)

	@# Make a listing that gives chain 3 one flop too many
	@awk '$$1 == "chain" && $$2 == 3 {$$6 = $$6 + 1} {print}' $(FINAL_DIR)/scan_chains.txt \
	  > $(FAULTS_DIR)/long_chain.txt
	$(call expect_failure,scan_long_chain,$(SCAN_CHECK) --netlist $(FINAL_DIR)/final.v \
	  --chains $(FAULTS_DIR)/long_chain.txt --output $(FAULTS_DIR)/scan_long_chain,chain 3)

	@# Make a netlist whose chain 5 is shorted from scan_in to scan_out
	@sed 's/scan_out_buffer_5 (.A([^)]*)/scan_out_buffer_5 (.A(scan_in[5])/' $(FINAL_DIR)/final.v \
	  > $(FAULTS_DIR)/shorted_chain.v
	$(call expect_failure,scan_shorted_chain,$(SCAN_CHECK) --netlist $(FAULTS_DIR)/shorted_chain.v \
	  --chains $(FINAL_DIR)/scan_chains.txt --output $(FAULTS_DIR)/scan_shorted_chain,chain 5)

	@# Make a netlist in which the 151st flop of chain 2 has its scan enable
	@# tied low, which only the simulation can see
	@name=$$(awk '$$1 == "chain" {chain = $$2} chain == 2 && $$1 == 150 {print $$2}' $(FINAL_DIR)/scan_chains.txt); \
	line=$$(grep -n -F "$$name " $(FINAL_DIR)/final.v | head -n 1 | cut -d: -f1); \
	test -n "$$line" && sed "$$line,$$((line + 5))s/\.SE([^)]*)/.SE(1'b0)/" $(FINAL_DIR)/final.v \
	  > $(FAULTS_DIR)/enable_low.v
	$(call expect_failure,scan_enable_low,$(SCAN_CHECK) --netlist $(FAULTS_DIR)/enable_low.v \
	  --chains $(FINAL_DIR)/scan_chains.txt --output $(FAULTS_DIR)/scan_enable_low,chain 2)

	$(call expect_failure,scan_no_netlist,$(SCAN_CHECK) --netlist $(FAULTS_DIR)/missing.v \
	  --chains $(FINAL_DIR)/scan_chains.txt --output $(FAULTS_DIR)/scan_no_netlist,cannot read)

	@# Make a netlist with every LVT cell swapped for SLVT
	@sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(FINAL_DIR)/final.v > $(FAULTS_DIR)/all_slvt.v
	$(call expect_failure,vt_mix_all_slvt,$(PYTHON) scripts/check_vt_mix.py --outline $(VARIANT) \
	  --netlist $(FAULTS_DIR)/all_slvt.v --output $(FAULTS_DIR)/vt_mix_all_slvt,above 32%)

	$(call expect_failure,vt_mix_no_netlist,$(PYTHON) scripts/check_vt_mix.py --outline $(VARIANT) \
	  --netlist $(FAULTS_DIR)/missing.v --output $(FAULTS_DIR)/vt_mix_no_netlist,cannot read)

	$(call expect_failure,utilization_wrong_outline,$(call layout_env,base) \
	  CHECK_DEF=$(BUILD)/strip/final.def CHECK_OUTPUT=$(FAULTS_DIR)/utilization_wrong_outline \
	  $(UTILIZATION_CHECK),outline's is)

	$(call expect_failure,utilization_no_layout,$(call layout_env,$(VARIANT)) \
	  CHECK_DEF=$(FAULTS_DIR)/missing.def CHECK_OUTPUT=$(FAULTS_DIR)/utilization_no_layout \
	  $(UTILIZATION_CHECK),cannot read)

	$(call expect_failure,clocks_no_layout,$(CLOCKS_CHECK) --layout $(FAULTS_DIR)/missing.def \
	  --signoff-parasitics $(SIGNOFF_PARASITICS) --output $(FAULTS_DIR)/clocks_no_layout,no layout)

	@# Make a layout whose leaf clock buffers are all of the smallest size.
	@# Its wires are those of the final layout, so the parasitics that the
	@# clock check used on that layout serve it, in a fresh copy.
	@sed 's/^\( *- clkbuf_leaf_[^ ]*\) BUFx[0-9a-z]*_ASAP7_75t_[A-Z]*/\1 BUFx2_ASAP7_75t_L/' \
	  $(FINAL_DIR)/final.def > $(FAULTS_DIR)/weak_leaves.def
	@mkdir -p $(FAULTS_DIR)/weak_leaves_parasitics
	@spef=$$(ls -t $(SIGNOFF_PARASITICS)/TT.spef $(CHECKS_DIR)/clocks/dme.spef 2> /dev/null | head -n 1); \
	test -n "$$spef" || { echo "no parasitics of the final layout: run check-clocks first"; exit 1; }; \
	cp $$spef $(FAULTS_DIR)/weak_leaves_parasitics/TT.spef; \
	ln -sf TT.spef $(FAULTS_DIR)/weak_leaves_parasitics/SS.spef; \
	ln -sf TT.spef $(FAULTS_DIR)/weak_leaves_parasitics/FF.spef
	$(call expect_failure,clocks_weak_leaves,$(CLOCKS_CHECK) --layout $(FAULTS_DIR)/weak_leaves.def \
	  --signoff-parasitics $(FAULTS_DIR)/weak_leaves_parasitics --output $(FAULTS_DIR)/clocks_weak_leaves,slew)

# Reports
# Each report reads the final layout of the outline that VARIANT names,
# rebuilds nothing and ends with a one-line summary, so a missing layout
# fails it. OpenROAD cannot read the router's databases, which have a newer
# schema, so the repair report reads the final DEF.
REPORTS_DIR = $(BUILD)/reports/$(VARIANT)
CLOCK_GATING_REPORT = $(PYTHON) scripts/clock_gating.py --outline $(VARIANT) \
	--liberty $(TYPICAL_LIBS) $(MACRO_LIBS) --top $(TOP) --sdc $(FUNC_SDC)
REPAIRS_REPORT = $(OPENROAD) -threads $(THREADS) -no_splash -exit scripts/repair_classes.tcl

.PHONY: reports report-clock-gating report-repairs

reports:
	@status=0; \
	for report in clock-gating repairs; do \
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
