# Drop-in check against an earlier release

# Run settings
# DROPIN_RTL names the folder of the copy under test, so that a changed
# copy can be compared without touching rtl/.
DROPIN_REF ?= 2b4bce4
DROPIN_CYCLES ?= 200000
DROPIN_SEED ?= 1
DROPIN_RTL ?= rtl
DROPIN_DIR ?= $(BUILD)/dropin
DROPIN_BENCH = tests/dropin/dme_dropin_tb.sv
DROPIN_FILES = $(DROPIN_DIR)/files.f

# The check uses four threads at most, whatever THREADS is.
DROPIN_THREADS := $(shell threads=$(THREADS); echo $$(( threads < 4 ? threads : 4 )))

.PHONY: dropin dropin-sources

# Copy the release's RTL under new module names
# Every module of the release gets the prefix ref_, in its name, its file
# name and every use. The kit cells and register-file models keep their
# names, because both copies take them from sim/.
dropin-sources:
	@rm -rf $(DROPIN_DIR)/ref && mkdir -p $(DROPIN_DIR)/ref
	@description=$$(git show $(DROPIN_REF):design.json) \
	  || { echo "dropin: FAIL, no design.json at $(DROPIN_REF)"; exit 1; }; \
	files=$$(echo "$$description" | $(PYTHON) -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))') \
	  && [ -n "$$files" ] || { echo "dropin: FAIL, no RTL list in design.json at $(DROPIN_REF)"; exit 1; }; \
	for file in $$files; do \
	  git show $(DROPIN_REF):$$file > $(DROPIN_DIR)/ref/ref_$$(basename $$file) \
	    || { echo "dropin: FAIL, cannot read $$file at $(DROPIN_REF)"; exit 1; }; \
	done; \
	modules=$$(sed -nE 's/^\s*module\s+(\w+).*/\1/p' $(DROPIN_DIR)/ref/* | paste -sd '|'); \
	[ -n "$$modules" ] || { echo "dropin: FAIL, no modules in the RTL of $(DROPIN_REF)"; exit 1; }; \
	sed -i -E "s/\b($$modules)\b/ref_\1/g" $(DROPIN_DIR)/ref/*; \
	grep -qE '^\s*module\s+ref_$(TOP)\b' $(DROPIN_DIR)/ref/* \
	  || { echo "dropin: FAIL, no top $(TOP) in the RTL of $(DROPIN_REF)"; exit 1; }; \
	echo "dropin: $$(echo $$files | wc -w) files of $(DROPIN_REF) (commit $$(git rev-parse --short $(DROPIN_REF))) in $(DROPIN_DIR)/ref, $$(echo "$$modules" | tr '|' '\n' | wc -l) modules renamed"

# List both copies, the models and the bench
	@for file in $(notdir $(RTL_FILES)); do \
	  [ -f $(DROPIN_RTL)/$$file ] || { echo "dropin: FAIL, no $$file in $(DROPIN_RTL)"; exit 1; }; \
	done
	@{ ls $(DROPIN_DIR)/ref/*; \
	  for file in $(notdir $(RTL_FILES)); do echo $(DROPIN_RTL)/$$file; done; \
	  ls sim/*.v; echo $(DROPIN_BENCH); } > $(DROPIN_FILES)
	@echo "dropin: $(words $(RTL_FILES)) files of the copy under test in $(DROPIN_RTL), list in $(DROPIN_FILES)"

# Check that the bench drives and compares every port of both tops
	@$(PYTHON) tests/dropin/check_ports.py --top $(TOP) --bench $(DROPIN_BENCH) \
	  --new $$(grep -lE '^\s*module\s+$(TOP)\b' $(addprefix $(DROPIN_RTL)/,$(notdir $(RTL_FILES)))) \
	  --ref $$(grep -lE '^\s*module\s+ref_$(TOP)\b' $(DROPIN_DIR)/ref/*)

# Compare the two copies
dropin: override THREADS = $(DROPIN_THREADS)
dropin: dropin-sources
	@THREADS=$(THREADS) SIM_VERILATE="$(SIM_VERILATE)" bash tools/dropin.sh --files $(DROPIN_FILES) \
	  --output $(DROPIN_DIR) --ref $(DROPIN_REF) --cycles $(DROPIN_CYCLES) --seed $(DROPIN_SEED)
