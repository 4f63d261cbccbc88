include = "signoff/eou_lane.limits.toml"
design = "designs/eou_lane.json"

[files]
synth = "build/eou_lane/synth/eou_lane.v"
def = "build/eou_lane/final/eou_lane.def"
gds = "build/eou_lane/final/eou_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/eou_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eou_lane_shift.sdc"]

# Port budgets, derived in doc/budgets.rst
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
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["rtl/macros/fakeram_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout flow, so the RTL ties scan_out low"
