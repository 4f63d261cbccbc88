include = "signoff/eou.limits.toml"
design = "designs/eou.json"

[files]
synth = "build/eou/synth/eou.v"
def = "build/eou/final/eou.def"
gds = "build/eou/final/eou.gds"

[[mode]]
name = "func"
sdc = ["constraints/eou_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eou_shift.sdc"]

# Budgets of the ports that the specification leaves open, and of every port in
# the shift mode, derived in doc/budgets.rst
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ctrl_phase"
output_ns = [0.0, 0.625]
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.812]
output_ns = [0.0, 0.812]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "grad_*"
modes = ["shift"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Hardened partitions, with the views that their own flows write
[[macro]]
name = "eou_coalescer"
lef = "build/eou_coalescer/views/eou_coalescer.lef"
gds = "build/eou_coalescer/final/eou_coalescer.gds"
lib = { slow = "build/eou_coalescer/views/eou_coalescer_slow.lib", typical = "build/eou_coalescer/views/eou_coalescer_typical.lib", fast = "build/eou_coalescer/views/eou_coalescer_fast.lib" }

[[macro]]
name = "eou_lane"
lef = "build/eou_lane/views/eou_lane.lef"
gds = "build/eou_lane/final/eou_lane.gds"
lib = { slow = "build/eou_lane/views/eou_lane_slow.lib", typical = "build/eou_lane/views/eou_lane_typical.lib", fast = "build/eou_lane/views/eou_lane_fast.lib" }

# SRAM macros inside the partitions
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["rtl/macros/fakeram_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ctrl_rst_n"]
modes = ["func"]
reason = "asynchronous resets from outside the unit, each taken only by two-stage reset synchronizers in the clock root"

[[crossing]]
scheme = "other"
from = ["rst_n", "ctrl_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester holds both resets released through scan shift"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout flow, so the RTL ties scan_out low"
