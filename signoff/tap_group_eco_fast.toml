# The partition, rounding revision, at the fast grade (1.1 GHz).
include = ["signoff/tap_group_fast.limits.toml", "signoff/parts/tap_group_eco.toml", "signoff/parts/tap_group_ports_fast.toml"]
design = "build/grades/fast/eco/designs/tap_group.json"

# MODES
# The functional constraints at the fast grade; shift is the same at both.
[[mode]]
name = "func"
sdc = ["constraints/tap_group_func.sdc"]
vars = { GRADE = "fast" }

[[mode]]
name = "shift"
sdc = ["constraints/tap_group_shift.sdc"]
vars = { GRADE = "fast" }
