# Embedding optimizer unit with 64-row lane caches, lane partition, 900 MHz speed grade:
# the limits of its 800 MHz part with the core period at 1.111 ns and SRAM power scaled with it
kind = "block"
kit = "asap7"
cells = 50000                       # twice the 64-row lane's estimate of 25,000

[limits]
ir_drop_pct = 1.0                   # a partition's share of the 3% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# 800 MHz figures times 900/800
[power]
macro_mw = { fakeram_256x128 = 5.63, fakeram_32x46 = 0.9 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]
