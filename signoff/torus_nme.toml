include = "signoff/torus_nme.limits.toml"
design = "design.json"

[files]
synth = "build/torus_nme/synth/torus_nme.v"
def = "build/torus_nme/final/torus_nme.def"
gds = "build/torus_nme/final/torus_nme.gds"

[[mode]]
name = "func"
sdc = ["constraints/torus_nme_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/torus_nme_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "tap_group"
lef = "build/tap_group/views/tap_group.lef"
gds = "build/tap_group/final/tap_group.gds"
lib = { slow = "build/tap_group/views/tap_group_SS.lib", typical = "build/tap_group/views/tap_group_TT.lib", fast = "build/tap_group/views/tap_group_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, asserted at once and released through nme_rst_sync"

# PORT BUDGETS
[[timing.port]]
name = ["cfg_phase"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
