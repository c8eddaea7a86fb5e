include = "signoff/tap_group.limits.toml"
design = "build/eco/src/designs/tap_group.json"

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

[[mode]]
name = "func"
sdc = ["constraints/tap_group_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tap_group_shift.sdc"]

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

# PORT BUDGETS
# The partition's ports face the top's registers across the channel, so
# each side of a boundary path gets a share of the period. An input's
# minimum is the earliest arrival that the top's launch registers give it,
# less a margin, and the same in both modes. The flags must hold past the
# reference's clock, and the other outputs keep a minimum of 0.
[[timing.port]]
name = ["*"]
modes = ["func"]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["flag_tap*"]
modes = ["func"]
output_ns = [-0.016, 0.6]

[[timing.port]]
name = ["tap_*"]
modes = ["func"]
input_ns = [0.001, 0.6]

[[timing.port]]
name = ["map_req_*"]
modes = ["func"]
input_ns = [0.028, 0.6]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.031, 0.6]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.048, 0.6]

# The scan inputs come straight from the top's scan_in ports.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["*"]
modes = ["shift"]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["flag_tap*"]
modes = ["shift"]
output_ns = [-0.016, 6.0]

[[timing.port]]
name = ["tap_*"]
modes = ["shift"]
input_ns = [0.001, 6.0]

[[timing.port]]
name = ["map_req_*"]
modes = ["shift"]
input_ns = [0.028, 6.0]

[[timing.port]]
name = ["cfg_*"]
modes = ["shift"]
input_ns = [0.031, 6.0]

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.048, 6.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
