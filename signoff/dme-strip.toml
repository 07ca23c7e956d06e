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

# Faults that need both outlines
# The strip is built after the base, so these run in its release only.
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
