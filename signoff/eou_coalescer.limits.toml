# Embedding optimizer unit, coalescer partition: limits of the statement of work
kind = "block"
kit = "asap7"
cells = 48000                       # twice the coalescer's estimate of 24,000

[limits]
ir_drop_pct = 1.0                   # a partition's share of the 3% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram_256x64 = 2.5, fakeregfile_64x64 = 1.2 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# Outline at RTL freeze: 97.2 by 127.44 um, the coalescer at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 12400
