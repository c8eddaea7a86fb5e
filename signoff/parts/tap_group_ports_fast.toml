# The partition's port budgets at the fast grade (1.1 GHz), for the base
# and rounding revisions.

# PORT BUDGETS
# The partition's ports face the top's registers across the channel, so
# each side of a boundary path gets a share of the period: at 0.909 ns the
# top keeps its 60%, 545 ps. An input's
# minimum is the earliest arrival that the top's launch registers give it,
# less a margin, and the same in both modes. The flags must hold past the
# reference's clock, and the other outputs keep a minimum of 0.
[[timing.port]]
name = ["*"]
modes = ["func"]
output_ns = [0.0, 0.545]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["flag_tap*"]
modes = ["func"]
output_ns = [-0.016, 0.545]

[[timing.port]]
name = ["tap_*"]
modes = ["func"]
input_ns = [0.001, 0.545]

[[timing.port]]
name = ["map_req_*"]
modes = ["func"]
input_ns = [0.027, 0.545]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.031, 0.545]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.048, 0.545]

# The scan inputs come straight from the top's scan_in ports.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.545]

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
input_ns = [0.027, 6.0]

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
