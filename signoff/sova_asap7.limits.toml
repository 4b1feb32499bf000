kind = "block"
kit = "asap7"

# twice the planned 45,000 instances
cells = 90000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# main clock, 960 MHz at SS 0.63 V 100 C
# 1.0416 ns, because the bench is given the period to six digits, and
# 1.041666 ns would reach it as 1.04167 ns, just under 960 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0416
uncertainty_ns = [0.008, 0.031]

# apb clock, 100 MHz, asynchronous to clk
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.031]

# scan shift, 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.031]

# llr stream, 40% in and 45% out, rounded up
[[timing.port]]
name = ["llr_*"]
modes = ["func"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.469]

# extrinsic and mac streams, the same split
[[timing.port]]
name = ["ext_*", "mac_*"]
modes = ["func"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.469]

# apb, half its period
[[timing.port]]
name = ["p*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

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
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# one information bit per cycle
[[goal]]
figure = "bench_info_mbps"
min = 960.0

# input to extrinsic output within W + 12 cycles
[[goal]]
figure = "latency_margin_cycles"
value = "bench_window + 12 - bench_max_latency_cycles"
min = 0

# die outline at rtl freeze, 116.802 x 83.430 um (1.4:1 at 52% starting utilization)
[[goal]]
figure = "die_area_um2"
max = 9745.0
