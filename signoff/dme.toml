# Dewberry-DME sign-off, 1.0 GHz grade
# The layouts of the 1.2 GHz grade serve the 1.0 GHz grade as well. This
# configuration judges them against the 1.0 GHz limits, with the timing
# checks alone (make signoff-slow-grade); the rest of the sign-off is that
# of the 1.2 GHz grade (signoff/dme-fast.toml). Its design description
# differs from design.json only in the core clock's period, and make
# writes it.
include = ["signoff/dme.limits.toml", "signoff/dme-common.toml"]
name = "dme-$variant"
design = "build/design-1g0.json"

[vars]
variant = "base"
stage = "final"

[files]
synth = "build/synth/dme.v"
def = "build/$variant/$stage.def"
gds = "build/$variant/final.gds"

# Modes
# DME_GRADE = 1.0 gives the 1.0 GHz period and core-clock port budgets.
[[mode]]
name = "func"
sdc = ["constraints/dme_func.sdc"]
vars = { DME_GRADE = "1.0" }

[[mode]]
name = "shift"
sdc = ["constraints/dme_shift.sdc"]

# Scan ports in functional use
# Half a period of the core clock, as in the 1.2 GHz grade.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
