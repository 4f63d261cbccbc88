include = "signoff/eou_lane_900.limits.toml"
design = "designs/eou_lane_900.json"

[files]
synth = "build/eou_lane/synth/eou_lane.v"
def = "build/eou_lane/final/eou_lane.def"
gds = "build/eou_lane/final/eou_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/eou_lane_900_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eou_lane_shift.sdc"]

# Port budgets of the 900 MHz grade, derived in doc/budgets.rst: the 800 MHz budgets times 800/900,
# rounded up. The layout is the one that signoff/eou_lane.toml judges at 800 MHz
[[timing.port]]
name = "*_ready"
input_ns = [0.0, 0.445]

[[timing.port]]
name = "rd_req_*"
output_ns = [0.0, 0.8]

[[timing.port]]
name = "wr_*"
output_ns = [0.0, 0.8]

[[timing.port]]
name = "stat_*"
output_ns = [0.0, 0.756]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.556]
output_ns = [0.0, 0.556]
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

# Power of release 2.1 at 900 MHz, typical corner, on the bench's workload: release 2.0's
# logic power (power_mw less the limits' SRAM figures) lowered by 10%
[[goal]]
figure = "power_mw"
max = 28.9
