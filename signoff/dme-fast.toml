# Dewberry-DME sign-off, 1.2 GHz grade
include = ["signoff/dme-fast.limits.toml", "signoff/dme-common.toml"]
name = "dme-fast-$variant"
design = "design.json"

# The base outline, and the strip outline that gives the top 8% to the
# block to the north: run with -D variant=strip. Between layouts, -D
# stage=placed judges the placed design with --only.
[vars]
variant = "base"
stage = "final"

[files]
synth = "build/synth/dme.v"
def = "build/$variant/$stage.def"
gds = "build/$variant/final.gds"

# Modes
# The functional constraints give the 1.2 GHz grade unless DME_GRADE says
# otherwise.
[[mode]]
name = "func"
sdc = ["constraints/dme_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dme_shift.sdc"]

# Scan ports in functional use
# The chains are static there, and their ports get half a period of the
# core clock, 416 ps, so that the shift paths stay timed.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.416]
output_ns = [0.0, 0.416]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Outline and pins of release 1.1
# The grade drops into the slots of release 1.1, so each outline keeps the
# die, core and pins of the same outline in that release. The reference
# holds only the outline and pins of release 1.1's routed layout
# (scripts/pins_def.py wrote it).
[frozen]
start = "signoff/pins/dme-$variant-1.1.def"
keep = ["pins", "pin_order", "outline"]
reason = "the 1.2 GHz grade is a drop-in for release 1.1, so each outline keeps that release's die, core and pins"

# Committed views
# The text views of each outline in views/ equal those that make handoff
# builds from the same commit.
[[rebuilt]]
committed = "views/$variant/dme.lef"
built = "build/$variant/handoff/dme.lef"

[[rebuilt]]
committed = "views/$variant/dme_*.lib"
built = "build/$variant/handoff/dme_*.lib"

[[rebuilt]]
committed = "views/$variant/dme.sdc"
built = "build/$variant/handoff/dme.sdc"

# Own checks seen to fail
# Each fault damages a built file or a source in the copy and runs the
# project's own check on it. The copy has no layout databases, so the
# floorplan check and the pin diff mark their DEFs old with -o, or make
# would rebuild the layout from synthesis on.

# Scan shift
[[fault]]
name = "scan_long_chain"
build = '''
extra=$(awk '$1 == "chain" {chain = $2} chain == 4 && $1 == 0 {print $2}' build/$variant/scan_chains.txt)
awk -v extra="$extra" '$1 == "chain" && chain == 3 {print count, extra} $1 == "chain" {chain = $2; if (chain == 3) $6 += 1} chain == 3 && $1 ~ /^[0-9]+$/ {count = $1 + 1} {print}' build/$variant/scan_chains.txt > build/$variant/long_chains.txt
mv build/$variant/long_chains.txt build/$variant/scan_chains.txt
'''
command = "make check-scan VARIANT=$variant"
says = "chain 3: the netlist holds"
release = true
needs = ["build/$variant/final.v"]

[[fault]]
name = "scan_shorted_chain"
build = '''sed -i 's/scan_out_buffer_5 (\.A([^)]*)/scan_out_buffer_5 (.A(scan_in[5])/' build/$variant/final.v'''
command = "make check-scan VARIANT=$variant"
says = "chain 5: the netlist holds 0 flops"
release = true
needs = ["build/$variant/final.v"]

# Only the shift simulation sees a scan enable tied low.
[[fault]]
name = "scan_enable_low"
build = '''
name=$(awk '$1 == "chain" {chain = $2} chain == 2 && $1 == 150 {print $2}' build/$variant/scan_chains.txt)
test -n "$name"
line=$(grep -n -m 1 -F "$name " build/$variant/final.v | cut -d: -f1)
sed -i "$line,$((line + 5))s/\.SE([^)]*)/.SE(1'b0)/" build/$variant/final.v
'''
command = "make check-scan VARIANT=$variant"
says = "miss: chain 2, "
release = true
needs = ["build/$variant/final.v"]

[[fault]]
name = "scan_no_netlist"
build = "rm -f build/$variant/final.v"
command = "make check-scan VARIANT=$variant"
says = "cannot read the netlist"
release = true

[[fault]]
name = "scan_no_listing"
build = "rm -f build/$variant/scan_chains.txt"
command = "make check-scan VARIANT=$variant"
says = "cannot read the chain listing"
release = true
needs = ["build/$variant/final.v"]

# Four-state reset
[[fault]]
name = "xcheck_unreset_output"
patch = "tests/faults/unreset_credit_ready.patch"
command = "make xcheck"
says = "xcheck: mesh_credit_ready unknown in"
release = true

[[fault]]
name = "xcheck_no_model"
build = "rm -f sim/fakeregfile_128x64.v"
command = "make xcheck"
says = "xcheck: FAIL (simulator exit"
release = true

# Vt mix
[[fault]]
name = "vt_mix_all_slvt"
build = '''sed -i 's/_ASAP7_75t_L /_ASAP7_75t_SL /' build/$variant/final.v'''
command = "make check-vt-mix VARIANT=$variant"
says = "of the cells, above 32%"
release = true
needs = ["build/$variant/final.v"]

[[fault]]
name = "vt_mix_no_netlist"
build = "rm -f build/$variant/final.v"
command = "make check-vt-mix VARIANT=$variant"
says = "vt mix $variant: FAIL, cannot read the netlist"
release = true

# Clocks
# Extract the layout before its leaf buffers are swapped, and mark those
# parasitics newer than the edited DEF. A swapped buffer no longer meets
# its routed wires, so a fresh extraction would leave its net unconnected,
# while the wires themselves are unchanged.
[[fault]]
name = "clocks_weak_leaves"
build = '''
make check-clocks VARIANT=$variant SIGNOFF_PARASITICS=build/checks/no-parasitics
sed -i 's/^\( *- clkbuf_leaf_[^ ]*\) BUFx[0-9a-z]*_ASAP7_75t_[A-Z]*/\1 BUFx2_ASAP7_75t_L/' build/$variant/final.def
touch build/checks/$variant/clocks/dme.spef
'''
command = "make check-clocks VARIANT=$variant"
says = "at TT: clk clock-pin slew"
release = true
needs = ["build/$variant/final.def"]

[[fault]]
name = "clocks_no_layout"
build = "rm -f build/$variant/final.def"
command = "make check-clocks VARIANT=$variant"
says = "no layout at build/$variant/final.def"
release = true

# Utilization
[[fault]]
name = "utilization_no_layout"
build = "rm -f build/$variant/final.def"
command = "make check-utilization VARIANT=$variant"
says = "utilization: FAIL, the inputs could not be read"
release = true

# Floorplan
[[fault]]
name = "floorplan_macro_high"
build = "python3 tests/faults/move_def.py build/$variant/final.def macro fakeregfile_128x64 --dy 0.540"
command = "make check-floorplan VARIANT=$variant EARLY_STAGE=final -o build/$variant/final.def -o build/$variant/scan_chains.txt"
says = "u_rf.u_macro reaches"
release = true
needs = ["build/$variant/final.def"]

[[fault]]
name = "floorplan_west_pin_high"
build = "python3 tests/faults/move_def.py build/$variant/final.def pin lsu_hint_valid --top 2.0"
command = "make check-floorplan VARIANT=$variant EARLY_STAGE=final -o build/$variant/final.def -o build/$variant/scan_chains.txt"
says = "lsu_hint_valid reaches"
release = true
needs = ["build/$variant/final.def"]

[[fault]]
name = "floorplan_no_listing"
build = "rm -f build/$variant/scan_chains.txt"
command = "make check-floorplan VARIANT=$variant EARLY_STAGE=final -o build/$variant/final.def -o build/$variant/scan_chains.txt"
says = "floorplan check: the inputs could not be read"
release = true
needs = ["build/$variant/final.def"]

# Spare cells
# A spare inverter's output joins its group's tie net.
[[fault]]
name = "spares_driving"
build = '''sed -i 's/^\( *- spare_g00_tie_low \)/\1( spare_g00_inv0 Y ) /' build/$variant/final.def'''
command = "make check-spares VARIANT=$variant"
says = "spare_g00_inv0 drives net spare_g00_tie_low"
release = true
needs = ["build/$variant/final.def"]

[[fault]]
name = "spares_no_layout"
build = "rm -f build/$variant/final.def"
command = "make check-spares VARIANT=$variant"
says = "FAIL, cannot read the layout"
release = true

# Supply feed
[[fault]]
name = "supply_feed_removed"
build = '''sed -i 's/^\(sources\.VDD = \[\)\["M8", [^]]*\], /\1/' signoff/dme-common.toml'''
command = "python3 scripts/power_sources.py --check"
says = "sources.VDD differ from signoff/dme-common.toml"
release = true

[[fault]]
name = "supply_no_strap_setting"
build = "sed -i '/^set m8_strap /d' flow/settings.tcl"
command = "python3 scripts/power_sources.py --check"
says = "m8_strap not found in flow/settings.tcl"
release = true

# Clock gating report
# The flit register's gate is replaced by a buffer, which leaves 640
# registers that the RTL gates without a gate and without a reason.
[[fault]]
name = "clock_gating_no_gate"
build = '''perl -0pi -e 's/ICG\w+ (\\u_egress\.u_flit_gate\.u_cell\s+)\((?=[^;]*\.GCLK\(([^)]*)\))(?=[^;]*\.CLK\(([^)]*)\))[^;]*;/BUFx2_ASAP7_75t_L $1(.A($3), .Y($2));/' build/$variant/final.v'''
command = "make report-clock-gating VARIANT=$variant"
says = "u_egress.mesh_tx_flit"
release = true
needs = ["build/$variant/final.v"]

# Repair classes report
# The first hold cell's output is cut off, so its chain serves no endpoint.
[[fault]]
name = "repairs_open_hold"
build = '''cell=$(grep -m 1 -o "( hold[0-9]* Y )" build/$variant/final.def | cut -d " " -f 2); test -n "$cell"; sed -i "s/( $cell Y ) //" build/$variant/final.def'''
command = "make report-repairs VARIANT=$variant"
says = "unclassified"
release = true
needs = ["build/$variant/final.def"]

# Power classes report
# It has no planted fault. It reads the sign-off's own parasitics, activity
# and power table, and the copies in which faults are planted hold no
# build/signoff folder, even where a fault's needs name its files, so the
# report fails on a clean copy too. Its failures on a missing activity file
# and on a cell of no class were run by hand on built files (record
# runs/2026-12-21-release-2.1.rst).

# Idle window
# A window moved onto the test's first hints is not idle.
[[fault]]
name = "power_idle_busy_window"
build = "sed -i 's/^IDLE_FROM ?= 200$/IDLE_FROM ?= 2900/' scripts/power_idle.mk && grep -q '^IDLE_FROM ?= 2900$' scripts/power_idle.mk"
command = "make power-idle-activity VARIANT=$variant"
says = "core-side transfers in the window"
release = true
needs = ["build/$variant/final.v"]

# A slow model arc
# The late clock-to-output arc of l2_req_valid in the SS model is made 50 ps
# slower, which the views check must see in that port's setup margin.
[[fault]]
name = "views_slow_model_arc"
build = '''perl -0pi -e 's/(pin\("l2_req_valid"\).*?timing\(\).*?timing\(\).*?cell_rise\(\w+\) \{\s*values\()([^)]*)/my ($head, $table) = ($1, $2); $head . ($table =~ s{[\d.]+}{$& + 50}ger)/se' build/base/handoff/dme_SS.lib'''
command = "make check-views VARIANT=base"
says = "port margins at SS unlike the flat block's"
release = true
needs = ["build/base/final.def", "build/base/final.v", "build/base/handoff/dme.gds", "build/base/handoff/dme_SS.lib",
    "build/base/handoff/dme_FF.lib", "build/base/handoff/dme_SS.spef", "build/base/handoff/dme_FF.spef"]

# Faults that read both outlines
# make signoff builds both layouts before either sign-off run, so these
# find both in the run of each outline.
[[fault]]
name = "utilization_wrong_outline"
build = "cp build/base/final.def build/strip/final.def"
command = "make check-utilization VARIANT=strip"
says = "the strip outline's is"
release = true
needs = ["build/base/final.def", "build/strip/final.def"]

[[fault]]
name = "pin_diff_west"
build = "python3 tests/faults/move_def.py build/strip/final.def pin 'l2_in_hdr[0]' --dy 0.540"
command = "rm -f build/strip/handoff/pin_diff.txt && make build/strip/handoff/pin_diff.txt -o build/base/final.def -o build/strip/final.def"
says = "FAULT l2_in_hdr[0] moved on the west edge"
release = true
needs = ["build/base/final.def", "build/strip/final.def"]

[[fault]]
name = "pin_diff_east"
build = "python3 tests/faults/move_def.py build/strip/final.def pin 'mesh_tx_flit[0]' --dy 0.540"
command = "rm -f build/strip/handoff/pin_diff.txt && make build/strip/handoff/pin_diff.txt -o build/base/final.def -o build/strip/final.def"
says = "FAULT mesh_tx_flit[0] moved on the east edge"
release = true
needs = ["build/base/final.def", "build/strip/final.def"]

[[fault]]
name = "pin_diff_south"
build = "python3 tests/faults/move_def.py build/strip/final.def pin 'scan_in[0]' --dx 0.864"
command = "rm -f build/strip/handoff/pin_diff.txt && make build/strip/handoff/pin_diff.txt -o build/base/final.def -o build/strip/final.def"
says = "FAULT scan_in[0] moved on the south edge"
release = true
needs = ["build/base/final.def", "build/strip/final.def"]

[[fault]]
name = "pin_diff_no_pins"
build = "sed -i '/^PINS /,/^END PINS/d' build/strip/final.def"
command = "rm -f build/strip/handoff/pin_diff.txt && make build/strip/handoff/pin_diff.txt -o build/base/final.def -o build/strip/final.def"
says = "has no PINS section"
release = true
needs = ["build/base/final.def", "build/strip/final.def"]

# Mutants of the interrupt enable
# The sign-off's own draw of mutants places none in the logic of
# CTRL.PROT_IRQ_EN, so these four are planted in it, and the testbench
# must fail on each.
[[fault]]
name = "prot_irq_enable_stuck_low"
build = '''sed -i 's/assign prot_irq_en = control\[3\];/assign prot_irq_en = 1'"'"'b0;/' rtl/dme_regs.sv && grep -q "prot_irq_en = 1'b0" rtl/dme_regs.sv'''
fails = "bench"

[[fault]]
name = "prot_irq_enable_reset_lost"
build = '''sed -i "s/control <= 4'd0;/control <= {control[3], 3'd0};/" rtl/dme_regs.sv && grep -q "control <= {control\[3\]" rtl/dme_regs.sv'''
fails = "bench"

[[fault]]
name = "prot_irq_read_low"
build = '''sed -i "s/read_value = {28'd0, control};/read_value = {28'd0, 1'b0, control[2:0]};/" rtl/dme_regs.sv && grep -q "1'b0, control\[2:0\]" rtl/dme_regs.sv'''
fails = "bench"

[[fault]]
name = "prot_irq_term_or"
build = '''sed -i 's/(prot_answer | prot_ack) & prot_irq_en)/(prot_answer | prot_ack) | prot_irq_en)/' rtl/dme_regs.sv && grep -q "prot_ack) | prot_irq_en" rtl/dme_regs.sv'''
fails = "bench"
