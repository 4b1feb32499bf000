kind = "block"
kit = "ihp-sg13g2"

# twice the planned 29,000 instances
cells = 58000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# main clock, 192 MHz at slow 1.08 V 125 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 5.208333
uncertainty_ns = [0.050, 0.156]

# apb clock, 40 MHz, asynchronous to clk
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.050, 0.156]

# scan shift, 50 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.050, 0.156]

# llr stream, 40% in and 45% out, rounded up
[[timing.port]]
name = ["llr_*"]
modes = ["func"]
input_ns = [0.0, 2.084]
output_ns = [0.0, 2.344]

# extrinsic and mac streams, the same split
[[timing.port]]
name = ["ext_*", "mac_*"]
modes = ["func"]
input_ns = [0.0, 2.084]
output_ns = [0.0, 2.344]

# apb, half its period
[[timing.port]]
name = ["p*"]
modes = ["func"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 12.5]

# other ports in func, as the streams
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 45.0]

# every port in shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 45.0]

# abutting neighbours
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# one information bit per cycle
[[goal]]
figure = "bench_info_mbps"
min = 192.0

# input to extrinsic output within W + 12 cycles
[[goal]]
figure = "latency_margin_cycles"
value = "bench_window + 12 - bench_max_latency_cycles"
min = 0

# die outline at rtl freeze, 1,381.440 x 986.580 um (1.4:1 at 52% starting utilization)
[[goal]]
figure = "die_area_um2"
max = 1362902.0
