# Dewberry-DME sign-off, strip outline
include = "signoff/dme.toml"

# Run with -D variant=strip.

# Pins against the final base
# West, east and south pins keep their shapes and every pin its edge and
# order. North pins move down with the north edge.
[frozen]
start = "build/base/final.def"
keep = ["pins", "pin_order"]
except = ["ahb_*", "irq"]
reason = "the strip outline gives the top of the die to the block to the north, so the north pins move down with the edge at the same x"
