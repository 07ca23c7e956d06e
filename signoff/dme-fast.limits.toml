# Dewberry-DME sign-off limits of the 1.2 GHz grade, from the specification
# The core clock runs 20% faster at the same slow corner. The fabric clock,
# scan shift and every other bar of the 1.0 GHz grade stay as they are.
kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the corrected planned size of about
# 33,000 placed cells
cells = 66000

[limits]
ir_drop_pct = 3

# A crossing between the clocks is bounded by one period of the faster
# clock, now 0.833 ns
[timing]
max_delay_ns = 0.833

# Core clock, 1.2 GHz; the setup uncertainty holds its 30 ps, which is
# jitter and skew margin rather than a share of the period
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]

# Fabric clock, asynchronous to clk, unchanged
[[timing.clock]]
name = "fclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

# Scan shift at 100 MHz on both clock pins, unchanged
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

# The neighbours on clk close at 1.2 GHz too, so each core-clock budget
# keeps its share of the period: west 40%, load-store unit 55%, east 45%.

# West edge, L2 controller: 40% of 0.833 ns
[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# West edge, load-store unit: 55% of 0.833 ns
[[timing.port]]
name = "lsu_*"
modes = ["func"]
input_ns = [0.0, 0.458]
output_ns = [0.0, 0.458]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# East edge, mesh stop: 45% of 0.833 ns
[[timing.port]]
name = "mesh_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# North edge, AHB-Lite on fclk, unchanged
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# North edge, interrupt on fclk, unchanged
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.100]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# South edge, scan chains in shift, unchanged
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.000]
output_ns = [0.0, 4.000]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[routing]
top_layer = "M7"

# Assumed macro power for the static IR-drop check: the 1.0 GHz figures of
# 2 and 3 mW scaled with the clock, since a register file's power is
# mostly switching
[power]
macro_mw.fakeregfile_32x46 = 2.4
macro_mw.fakeregfile_128x64 = 3.6

# Sustained demote throughput per cycle is that of the 1.0 GHz grade
[[goal]]
figure = "bench_demote_per_kcycle"
min = 250

[[goal]]
figure = "demote_loop_efficiency"
value = "bench_demote_per_kcycle * 64 / (1000 * bench_tracker_entries)"
min = 0.99

[[goal]]
figure = "bench_entry_loop_cycles"
min = 64

# The grade drops into the slots of release 1.1: no outline larger than
# the base outline's bound
[[goal]]
figure = "die_area_um2"
max = 19200
