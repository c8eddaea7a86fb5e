kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_128x64 = 3.0 }
from_ns = "power_from_ns"
to_ns = "power_to_ns"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["cand_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_gpixel_per_s"
min = 16.0

[[goal]]
figure = "bench_pixels_per_tap_cycle"
min = 1.0

[[goal]]
figure = "die_area_um2"
max = 66100.0

[[goal]]
figure = "cell_area_um2"
max = 2800.0

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 0.9
max = 1.1
