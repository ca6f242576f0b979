kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 7.0

[[timing.clock]]
name = "mclk"
modes = ["func"]
period_ns = 7.272
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

[[timing.port]]
name = "*"
modes = ["func", "shift", "capture"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["fe_valid", "fe_i*", "fe_q*"]
modes = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = ["tw_valid", "tw_i*", "tw_q*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["fwd_valid", "fwd_i*", "fwd_q*"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["sym_valid", "sym_i*", "sym_q*", "sym_dec_i*", "sym_dec_q*"]
modes = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["hreadyout", "hresp", "hrdata*", "irq"]
modes = ["func"]
output_ns = [0.0, 5.0]

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "bench_cycles_per_symbol"
max = 6.0

[[goal]]
figure = "lane_cycles_per_symbol"
value = "bench_cycles_per_symbol * bench_lanes"
max = 24.0

# Outline frozen with the four-lane grade's pin positions: die 2253.60 x 1130.22 um.
[[goal]]
figure = "die_area_um2"
min = 2540000.0
max = 2550000.0
