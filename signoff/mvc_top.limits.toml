# mvc_top: four mvc_column partitions and the top's own logic
kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "TopMetal2"

# Clocks: functional periods, then scan shift on every clock port
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "clk_video"
modes = ["func"]
period_ns = 13.468
uncertainty_ns = [0.05, 0.404]

[[timing.clock]]
name = "clk_apb"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Port budgets in functional mode
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 5.65]
output_ns = [0.0, 5.65]

[[timing.port]]
name = "vin*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "vout_*"
modes = ["func"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "ref_line"
modes = ["func"]
input_ns = [0.0, 5.4]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Throughput: all sixteen inputs live
[[goal]]
figure = "bench_underruns"
max = 0

[[goal]]
figure = "bench_input_stalls"
max = 0

[[goal]]
figure = "bench_output_lines"
min = 16

# Outline at RTL freeze: die 3853.92 x 2207.52 um, four partitions in a row
[[goal]]
figure = "die_area_um2"
max = 8507700
