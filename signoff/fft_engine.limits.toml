# FFT engine partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 38000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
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
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.2]

# Outline at the starting utilization of 52%, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 953600
