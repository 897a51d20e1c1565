kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_dec"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 32.552
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 14.0]

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

[[timing.port]]
name = ["dec0_*", "dec1_*", "dec2_*", "dec3_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20.0

[[goal]]
figure = "bench_sf256_symbol_cycles"
max = 128

[[goal]]
figure = "die_area_um2"
min = 10391602
max = 10391603
