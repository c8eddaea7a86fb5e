# The top's own port budgets at the standard grade (1.0 GHz), beside the
# specification's, for the base and rounding revisions.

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
