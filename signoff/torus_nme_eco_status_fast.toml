# The status revision of the top with the rounding partitions, at the fast grade (1.1 GHz).
include = ["signoff/torus_nme_fast.limits.toml", "signoff/parts/torus_nme_eco_status.toml", "signoff/parts/torus_nme_supply.toml", "signoff/parts/torus_nme_ports_fast.toml"]
design = "build/grades/fast/status_eco/design.json"

# MODES
# The functional constraints at the fast grade; shift is the same at both.
[[mode]]
name = "func"
sdc = ["constraints/torus_nme_func.sdc"]
vars = { GRADE = "fast" }

[[mode]]
name = "shift"
sdc = ["constraints/torus_nme_shift.sdc"]
vars = { GRADE = "fast" }

# THE PARTITION
# Its views and layout, and its own sign-off run at the same grade.
[[macro]]
name = "tap_group"
lef = "build/eco/tap_group/views/tap_group.lef"
gds = "build/eco/tap_group/final/tap_group.gds"
lib = { slow = "build/eco/tap_group/views/tap_group_SS.lib", typical = "build/eco/tap_group/views/tap_group_TT.lib", fast = "build/eco/tap_group/views/tap_group_FF.lib" }
report = "build/signoff/tap_group_eco_fast/report.json"
