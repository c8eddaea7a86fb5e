# Shared by the configurations of both speed grades (the standard grade's
# NAME.toml and the fast grade's NAME_fast.toml).

[files]
synth = "build/torus_nme/synth/torus_nme.v"
def = "build/2x2/torus_nme/final/torus_nme.def"
gds = "build/2x2/torus_nme/final/torus_nme.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "every host access is word-aligned, so the interface ignores the two low address bits"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, asserted at once and released through nme_rst_sync"
