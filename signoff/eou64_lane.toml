include = "signoff/eou64_lane.limits.toml"
design = "designs/eou64_lane.json"

[files]
synth = "build/eou64_lane/synth/eou64_lane.v"
def = "build/eou64_lane/final/eou64_lane.def"
gds = "build/eou64_lane/final/eou64_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/eou64_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eou64_lane_shift.sdc"]

# Port budgets of the 32-row lane, derived in doc/budgets.rst
[[timing.port]]
name = "*_ready"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "rd_req_*"
output_ns = [0.0, 0.9]

[[timing.port]]
name = "wr_*"
output_ns = [0.0, 0.9]

[[timing.port]]
name = "stat_*"
output_ns = [0.0, 0.85]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["rtl/macros/fakeram_32x46.sv"]

# The bench builds the whole unit, so the coalescer's macros need their models too
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout flow, so the RTL ties scan_out low"
