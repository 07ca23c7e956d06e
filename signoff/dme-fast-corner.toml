# Dewberry-DME power and IR drop at one corner, 1.2 GHz grade
# The whole sign-off reads power and IR drop at the typical corner. This
# configuration is the same but for that corner, and is run with --only
# power,ir and -D corner=SS or FF.
include = ["signoff/dme-fast.toml"]

[vars]
corner = "TT"

[power]
corner = "$corner"
