# The status revision of the top with the rounding partitions, shared by
# the configurations of both speed grades. Its layout is the status top's
# DEF, and its GDS takes the rounding partition's cells.

[files]
synth = "build/status/torus_nme/synth/torus_nme.v"
def = "build/status/eco/torus_nme/final/torus_nme.def"
gds = "build/status/eco/torus_nme/final/torus_nme.gds"

# STATUS CHANGE
# A metal-only change of the released top: its own spares take the new
# logic, so every cell, the partitions' placements, the clock tree and the
# fill stay as they are, and only the changed nets are routed again, on M2
# to M4. The start is the released top's final DEF.
[frozen]
start = "build/torus_nme/final/torus_nme.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "the status change alters V1 to V3 and M2 to M4 only; M1 is not held, because every new pin connection adds a first via whose enclosure lies on M1"

# No cell is added, removed, resized or moved.
[[goal]]
figure = "cells_changed"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0

[[macro]]
name = "fakeregfile_128x64"
model = ["build/status/eco_src/tb/models/fakeregfile_128x64.v"]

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
