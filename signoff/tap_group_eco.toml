# The partition, rounding revision, at the standard grade (1.0 GHz).
include = ["signoff/tap_group.limits.toml", "signoff/parts/tap_group_eco.toml", "signoff/parts/tap_group_ports_standard.toml"]
design = "build/eco/src/designs/tap_group.json"

# MODES
# The functional constraints at the standard grade; shift is the same at both.
[[mode]]
name = "func"
sdc = ["constraints/tap_group_func.sdc"]
vars = { GRADE = "standard" }

[[mode]]
name = "shift"
sdc = ["constraints/tap_group_shift.sdc"]
vars = { GRADE = "standard" }
