# Embedding optimizer unit with 64-row lane caches, top level: the limits of the
# statement of work, with the coalescer partition of the 32-row unit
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
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "clk_ctrl"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# Port budgets in functional mode
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.812]
output_ns = [0.0, 0.812]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "grad_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Throughput with every row missing: one row per 17 cycles at four merge columns, scaled with the columns
[[goal]]
figure = "cycles_per_row_at_four_columns"
value = "bench_cycles_per_row * bench_merge_columns / 4"
max = 17.0
