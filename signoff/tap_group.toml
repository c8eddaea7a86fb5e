include = "signoff/tap_group.limits.toml"
design = "designs/tap_group.json"

[files]
synth = "build/tap_group/synth/tap_group.v"
def = "build/tap_group/final/tap_group.def"
gds = "build/tap_group/final/tap_group.gds"

[[mode]]
name = "func"
sdc = ["constraints/tap_group_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tap_group_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"
