# Dewberry-DME sign-off, after the metal-only change
include = ["signoff/dme.limits.toml", "signoff/dme-common.toml"]
name = "dme-$variant-eco"
design = "eco/design.json"

# Run with -D variant=base or strip. make eco-source writes the changed RTL
# and testbench that eco/design.json names.
[vars]
variant = "base"

[files]
synth = "build/eco/synth/dme.v"
def = "build/$variant/eco/final.def"
gds = "build/$variant/eco/final.gds"

# The change against the layout before it
# Only metal and vias may differ: every cell, fill included, keeps its
# master and place, and every pin its shape.
[frozen]
start = "build/$variant/final.def"
keep = ["base_layers", "placement", "pins"]
reason = "the interrupt enable is added as a metal-only change on spare cells, so the base layers of the layout before it must stand"

# Committed views
# The text views of each outline in views/ equal those that make handoff
# builds from the same commit.
[[rebuilt]]
committed = "views/$variant/dme.lef"
built = "build/$variant/eco/handoff/dme.lef"

[[rebuilt]]
committed = "views/$variant/dme_*.lib"
built = "build/$variant/eco/handoff/dme_*.lib"

[[rebuilt]]
committed = "views/$variant/dme.sdc"
built = "build/$variant/eco/handoff/dme.sdc"


# Mutants of the change
# The sign-off's own draw of mutants places none in the logic that the
# change adds, so these four are planted in the changed RTL instead, and
# the testbench must fail on each.
[[fault]]
name = "prot_irq_enable_stuck_low"
build = '''sed -i 's/assign prot_irq_en = control\[3\];/assign prot_irq_en = 1'"'"'b0;/' build/eco/src/rtl/dme_regs.sv && grep -q "prot_irq_en = 1'b0" build/eco/src/rtl/dme_regs.sv'''
fails = "bench"

[[fault]]
name = "prot_irq_enable_reset_lost"
build = '''sed -i "s/control <= 4'd0;/control <= {control[3], 3'd0};/" build/eco/src/rtl/dme_regs.sv && grep -q "control <= {control\[3\]" build/eco/src/rtl/dme_regs.sv'''
fails = "bench"

[[fault]]
name = "prot_irq_read_low"
build = '''sed -i "s/read_value = {28'd0, control};/read_value = {28'd0, 1'b0, control[2:0]};/" build/eco/src/rtl/dme_regs.sv && grep -q "1'b0, control\[2:0\]" build/eco/src/rtl/dme_regs.sv'''
fails = "bench"

[[fault]]
name = "prot_irq_term_or"
build = '''sed -i 's/(prot_answer | prot_ack) & prot_irq_en)/(prot_answer | prot_ack) | prot_irq_en)/' build/eco/src/rtl/dme_regs.sv && grep -q "prot_ack) | prot_irq_en" build/eco/src/rtl/dme_regs.sv'''
fails = "bench"
