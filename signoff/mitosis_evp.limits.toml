kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.353
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["ctl_clk"]
modes = ["func"]
period_ns = 14.706
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["rec_*"]
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_ns = [0.0, 6.6]
output_ns = [0.0, 6.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 6.6]
output_ns = [0.0, 6.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_pixel_stall_cycles"
max = 0

[[goal]]
figure = "bench_record_interval_cycles"
max = 8

[[goal]]
figure = "bench_record_latency_cycles"
max = 96

[[goal]]
figure = "die_area_um2"
max = 6000000
