# The status revision of the top with the base partitions, at the standard grade (1.0 GHz).
include = ["signoff/torus_nme.limits.toml", "signoff/parts/torus_nme_status.toml", "signoff/parts/torus_nme_supply.toml", "signoff/parts/torus_nme_ports_standard.toml"]
design = "build/status/src/design.json"

# MODES
# The functional constraints at the standard grade; shift is the same at both.
[[mode]]
name = "func"
sdc = ["constraints/torus_nme_func.sdc"]
vars = { GRADE = "standard" }

[[mode]]
name = "shift"
sdc = ["constraints/torus_nme_shift.sdc"]
vars = { GRADE = "standard" }

# THE PARTITION
# Its views and layout, and its own sign-off run at the same grade.
[[macro]]
name = "tap_group"
lef = "build/tap_group/views/tap_group.lef"
gds = "build/tap_group/final/tap_group.gds"
lib = { slow = "build/tap_group/views/tap_group_SS.lib", typical = "build/tap_group/views/tap_group_TT.lib", fast = "build/tap_group/views/tap_group_FF.lib" }
report = "build/signoff/tap_group/report.json"
