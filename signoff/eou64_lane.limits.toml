# Embedding optimizer unit with 64-row lane caches, lane partition: the lane's limits
# with its cache in four 256x128 banks and its accumulators in two 32x46 macros
kind = "block"
kit = "asap7"
cells = 50000                       # twice the 64-row lane's estimate of 25,000

[limits]
ir_drop_pct = 1.0                   # a partition's share of the 3% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# SRAM power for IR analysis at 800 MHz: a 256x128 access moves twice the bits of a
# 256x64, so twice its 2.5 mW
[power]
macro_mw = { fakeram_256x128 = 5.0, fakeram_32x46 = 0.8 }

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
