# Idle activity of the routed netlist

# Window of the idle core side
# The registers test reads and writes the registers over AHB from the end of
# the reset to cycle 2,962, and only then sends its first hint. The core
# side carries no hint, store, fill, L2 answer, write-back, snoop or mesh
# credit from cycle 68 to cycle 3,050, so the window keeps clear of both
# ends. It holds about 100 register transfers. Cycles count the rising
# edges of clk from the start of the run.
IDLE_NETLIST ?= $(FINAL_DIR)/final.v
IDLE_RUN ?= +test=registers
IDLE_FROM ?= 200
IDLE_CYCLES ?= 2600
IDLE_DIR = $(BUILD)/power_idle/$(VARIANT)
IDLE_VCD = $(IDLE_DIR)/idle.vcd

.PHONY: power-idle-activity report-power-idle

# Dump the idle window of the netlist simulation
# Writes the VCD, the one-line summary idle.txt and the VCD's design scope
# idle.scope, and fails unless the test passes and the window is idle.
power-idle-activity:
	@THREADS=$(THREADS) SIM_VERILATE="$(SIM_VERILATE)" PLATFORM_DIR=$(PLATFORM_DIR) bash tools/idle_activity.sh \
	  --outline $(VARIANT) --netlist $(IDLE_NETLIST) --run "$(IDLE_RUN)" \
	  --from $(IDLE_FROM) --cycles $(IDLE_CYCLES) --output $(IDLE_DIR)

# Power by cell class with the idle window's activity
# The window is simulated again only when the netlist has changed. A
# missing netlist fails the simulation rather than starting a layout.
$(IDLE_DIR)/idle.txt: $(wildcard $(IDLE_NETLIST)) tools/idle_activity.sh tests/power/dme_idle_window.sv
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power-idle-activity VARIANT=$(VARIANT)

report-power-idle: $(IDLE_DIR)/idle.txt
	@for file in idle.vcd idle.txt idle.scope; do \
	  test -s $(IDLE_DIR)/$$file || { echo "report-power-idle $(VARIANT): FAIL, no $(IDLE_DIR)/$$file, run make power-idle-activity VARIANT=$(VARIANT) first"; exit 1; }; \
	done
	@cat $(IDLE_DIR)/idle.txt
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) report-power-classes VARIANT=$(VARIANT) \
	  POWER_VCD=$(IDLE_VCD) POWER_VCD_SCOPE=$$(cat $(IDLE_DIR)/idle.scope)
