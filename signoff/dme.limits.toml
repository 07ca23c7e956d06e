# Dewberry-DME sign-off limits, from the specification
kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the planned size, corrected at the
# first synthesis from 48,000 to about 33,000 placed cells
cells = 66000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 1.0

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# Fabric clock, asynchronous to clk
[[timing.clock]]
name = "fclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

# Scan shift at 100 MHz on both clock pins
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "fclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.075]

# West edge, L2 controller
[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# West edge, load-store unit
[[timing.port]]
name = "lsu_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# East edge, mesh stop
[[timing.port]]
name = "mesh_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# North edge, AHB-Lite on fclk
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# North edge, interrupt on fclk
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.100]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# South edge, scan chains in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.000]
output_ns = [0.0, 4.000]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[routing]
top_layer = "M7"

# Assumed macro power for the static IR-drop check
[power]
macro_mw.fakeregfile_32x46 = 2.0
macro_mw.fakeregfile_128x64 = 3.0

# Sustained demote throughput: at least the 16-entry floor of 16/64 lines a cycle
[[goal]]
figure = "bench_demote_per_kcycle"
min = 250

# Sustained demote throughput against entries over the 64-cycle LLC loop
[[goal]]
figure = "demote_loop_efficiency"
value = "bench_demote_per_kcycle * 64 / (1000 * bench_tracker_entries)"
min = 0.99

# The workload's LLC loop is no shorter than the specified 64 cycles
[[goal]]
figure = "bench_entry_loop_cycles"
min = 64

# Ceiling on the base outline at the specified 42% utilization after
# routing. The frozen RTL routes to about 7,340 um2 of cells, taps and
# macros, which 42% turns into a core of about 17,480 um2 and, 1.4 times
# taller than wide with its margins, a die of about 18,650 um2. The bound
# leaves room for the repair cells that a larger outline adds, and stops
# short of about 40.8% of that routed area. The strip outline is smaller.
[[goal]]
figure = "die_area_um2"
max = 19200
