# Domain test engine, hardened once and placed four times.
kind = "block"
kit = "ihp-sg13g2"

# Estimate 18,000 cells; ceiling at twice that.
cells = 36000

[limits]
# Share of the 3% static drop per rail. The top takes the other 2%.
ir_drop_pct = 1.0

[routing]
top_layer = "Metal4"
top_supply_layer = "Metal5"

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

# Outline at RTL freeze: 1,260.48 um by 485 um, from the engine's cells at 62% utilization.
[[goal]]
figure = "die_area_um2"
max = 612000
