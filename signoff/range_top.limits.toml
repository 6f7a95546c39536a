# Range processor top level: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[corner]]
name = "slow_1p08V_125C"

[[corner]]
name = "typ_1p20V_25C"

[[corner]]
name = "fast_1p32V_m40C"

# Core clock of the 160 MHz speed grade
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = ["smp_*", "chirp_*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_chirp_interval_cycles"
max = 704

[[goal]]
figure = "bench_latency_cycles"
max = 900

# Outline at the starting utilization of 52% of the free area, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 5139500
