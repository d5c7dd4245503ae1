# Esperite-LBIST top level.
kind = "block"
kit = "ihp-sg13g2"

# Estimate 15,000 cells of its own; ceiling at twice that.
cells = 30000

[limits]
# Share of the 3% static drop per rail, core and analog. Each engine takes the other 1%.
ir_drop_pct = 2.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Monitor clock, divided by 4 from the core clock.
[[timing.clock]]
name = "mon_clk"
modes = ["func"]
period_ns = 34.78
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "mon_clk"
modes = ["shift"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.26]

# Core clock at 115 MHz.
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

# Scan shift at 50 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

# Channels and domain control to the distant domains.
[[timing.port]]
name = "dom*"
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]
driver = "sg13g2_buf_4"
load_ff = 20

# Packet streams, reset and the rest.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan shift.
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "sg13g2_buf_4"
load_ff = 10

# Interval switch at most 4 idle cycles, from the workload run.
[[goal]]
figure = "bench_switch_idle_cycles"
max = 4

# Monitor alarm to the last channel shift, at most 6 core cycles in every run.
[[goal]]
figure = "bench_max_alarm_halt_cycles"
max = 6

# Outline at RTL freeze: 2,820 um by 2,020 um (1.40:1), from the engines at 62% utilization,
# the SRAM rows, the strips and the 40 um channels.
[[goal]]
figure = "die_area_um2"
max = 5700000
