# Dewberry-DME tool commands
# Included by the Makefile. Everything that names a tool or holds its
# options stays in this folder.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
OPENROAD ?= openroad

# Versions, which the checksum stamps hold
SYNTH_VERSION := $(shell $(GATESYN) --version)
EQ_VERSION := $(shell $(EQCHECK) --version)

# Place and route
# Run a layout script as $(PNR_RUN) SCRIPT.
PNR_RUN = $(LAYPNR) -threads $(THREADS) -no_splash -exit

# Global placement gate
# Fails on an illegal placement, an unconnected supply, an untimed end or a
# constraint that matches nothing. Writes $@ only when all of them hold.
GATE_ALLOW = LPN-0082,LPN-0085

define GATE_RECIPE
	@echo "gate: $<"
	@GATE_ODB=$< GATE_SDC=$(FUNC_SDC) GATE_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" \
	$(LAYPNR) -threads $(THREADS) -no_splash --no-guess --allow $(GATE_ALLOW) \
	  --run-record $@.json -exit tools/gate.tcl > $@.log 2>&1 \
	  || { grep -E "^Check|ERROR|ends" $@.log | head -20; exit 1; }
	@grep -E "^Check|ends" $@.log
	@touch $@
endef

# Pictures
# The router cannot draw, so pictures come from the open tool.
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(THREADS) -no_splash -exit

# Simulation
SIM_RUN = $(POPPY) sim
SIM_VERILATE = $(POPPY) verilate --build-jobs $(THREADS)

# Synthesis
# Writes $(1)/run/dme.v from the RTL files $(2), with the reports and the
# stages that guide the equivalence proof beside it. $(3), if given, is the
# choices file of an earlier run for the new run to follow.
define SYNTH_RECIPE
	@echo "synthesis: $(TOP) with ENTRIES=$(ENTRIES), $(THREADS) threads, log in $(1)/run/synth.log"
	@rm -rf $(1)/run && mkdir -p $(1)/run
	@SYNTH_DIR=$(1)/run THREADS=$(THREADS) SYNTH_TOP=$(TOP) \
	SYNTH_PARAMETERS="ENTRIES=$(ENTRIES)" SYNTH_FILES="$(2)" \
	SYNTH_SDC=$(FUNC_SDC) SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" DONT_USE_CELLS="$(DONT_USE_CELLS)" SYNTH_LIKE="$(3)" \
	$(GATESYN) --run-record $(1)/run/run.json tools/synth.tcl > $(1)/run/synth.log 2>&1 \
	  || { tail -20 $(1)/run/synth.log; exit 1; }
	@grep -E "FLOW-04[0126]|PROOF-001" $(1)/run/synth.log
endef

# Layout database to DEF or Verilog
# Writes $@ from the database $<, by the file's suffix.
define EXPORT_RECIPE
	@mkdir -p $(dir $@)
	@printf 'read_db %s\n%s %s\n' $< $(if $(filter %.def,$@),write_def,write_verilog) $@ > $@.tcl
	@echo "export: $@"
	@$(PNR_RUN) $@.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@rm -f $@.tcl
endef

# Equivalence
# Proves the netlist $(EQ_NETLIST) against the RTL in $(EQ_DIR), and
# leaves $(EQ_DIR)/pass only on a proof.
define EQ_RECIPE
	@EQ_DIR=$(EQ_DIR) EQ_NETLIST=$(EQ_NETLIST) EQ_STAGES=$(SYNTH_DIR)/run/stages \
	THREADS=$(THREADS) EQ_TOP=$(TOP) EQ_PARAMETERS="ENTRIES=$(ENTRIES)" \
	EQ_FILES="$(RTL_FILES)" EQ_LIBS="$(SLOW_LIBS)" EQ_MACRO_LIBS="$(MACRO_LIBS)" \
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) bash tools/eq_hook.sh
endef
