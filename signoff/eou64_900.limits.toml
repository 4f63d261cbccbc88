# Embedding optimizer unit with 64-row lane caches, top level, 900 MHz speed grade: the
# limits of its 800 MHz part with the core period at 1.111 ns and every port budget scaled with it
kind = "block"
kit = "asap7"
cells = 20000                       # twice the top's own estimate of 10,000

[limits]
ir_drop_pct = 2.0                   # 3% per rail, shared: 2% top, 1% inside a partition

[routing]
top_layer = "M7"                    # clock trunk on M6 and M7
top_supply_layer = "M9"             # M8 and M9 carry power

# Clocks: the first entry that matches binds
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "clk_ctrl"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# Port budgets in functional mode: the 800 MHz budgets times 800/900, rounded up,
# so the logic inside keeps the same share of the shorter period
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.722]
output_ns = [0.0, 0.722]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "grad_*"
modes = ["func"]
input_ns = [0.0, 0.498]
output_ns = [0.0, 0.498]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.889]
output_ns = [0.0, 0.889]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Throughput with every row missing: one row per 17 cycles at four merge columns, scaled with the columns
[[goal]]
figure = "cycles_per_row_at_four_columns"
value = "bench_cycles_per_row * bench_merge_columns / 4"
max = 17.0
