# Shared by the configurations of both speed grades (the standard grade's
# NAME.toml and the fast grade's NAME_fast.toml).

[files]
synth = "build/tap_group/synth/tap_group.v"
def = "build/tap_group/final/tap_group.def"
gds = "build/tap_group/final/tap_group.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# PARTITION BENCH
# The top's bench reaches the map port only through the bridge, which never
# sends a request while pixels are in flight and ignores map_busy. This bench
# drives the partition's own ports.
[[extra_bench]]
top = "tap_group_tb"
files = ["tb/models/fakeregfile_128x64.v", "tb/tap_group_tb.sv"]
plusargs = ["+test=access +seed=1", "+test=refuse +seed=2", "+test=resets +seed=3", "+test=mixed +seed=4"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"
