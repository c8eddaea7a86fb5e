# The top's own port budgets at the fast grade (1.1 GHz), beside the
# specification's, for the base and rounding revisions.

# PORT BUDGETS
[[timing.port]]
name = ["cfg_phase"]
modes = ["func"]
input_ns = [0.0, 0.409]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
