# Shared by the configurations of both speed grades (the standard grade's
# NAME.toml and the fast grade's NAME_fast.toml).

[files]
synth = "build/eco/tap_group/synth/tap_group.v"
def = "build/eco/tap_group/final/tap_group.def"
gds = "build/eco/tap_group/final/tap_group.gds"

# ROUNDING ECO
# A metal-only change of the base revision's routed partition: the patch
# takes spare cells of the base, so every cell and the fill stay as they
# are, and only the changed nets are routed again, on M2 to M4. Its ports,
# pins, outline and clock tree stay, so the four placements keep one master.
[frozen]
start = "build/tap_group/final/tap_group.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M5", "M6", "V4", "V5"]
reason = "the rounding revision changes V1 to V3 and M2 to M4 only; M1 is not held, because every new pin connection adds a first via whose enclosure lies on M1"

# No cell is added or moved. The spares that the patch takes are counted by
# the ECO stage against the budget of 250.
[[goal]]
figure = "cells_added_or_moved"
value = "cells_added + cells_moved"
max = 0

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/tb/models/fakeregfile_128x64.v"]

# PARTITION BENCH
# The top's bench reaches the map port only through the bridge, which never
# sends a request while pixels are in flight and ignores map_busy. This bench
# drives the partition's own ports.
[[extra_bench]]
top = "tap_group_tb"
files = ["build/eco/src/tb/models/fakeregfile_128x64.v", "build/eco/src/tb/tap_group_tb.sv"]
plusargs = ["+test=access +seed=1", "+test=refuse +seed=2", "+test=resets +seed=3", "+test=mixed +seed=4"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"
