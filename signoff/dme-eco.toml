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

