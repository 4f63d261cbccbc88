# Release 1.2: the top after its metal-only change, against the same limits
include = "signoff/eou.limits.toml"
design = "build/eou_eco/eou.json"

[files]
synth = "build/eou_eco/synth/eou.v"
def = "build/eou_eco/final/eou.def"
gds = "build/eou_eco/final/eou.gds"

# A metal-only change on release 1.1's routed top: no cell added, removed, moved or
# resized, and M6 to M9 with their vias as they were (doc/eco.rst)
[frozen]
start = "build/eou/final/eou.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The nets of the patch, derived in doc/eco.rst
[[goal]]
figure = "nets_rerouted"
max = 35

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
# Both resets enter two-stage synchronizers in the clock root, which assert
# asynchronously and release on the second edge of their own clock. The kit's
# scan flip-flop has no reset pin, so every register behind a synchronizer is
# reset synchronously, through its D logic, and the ready and valid outputs and
# the clock gates that clear their registers are forced low by the synchronized
# reset itself. The reset scheme traces the raw reset through the last stage's
# asynchronous clear into that logic and takes each such register for the
# first stage of another synchronizer, so these crossings are listed on their
# reason. The release is timed on clk and clk_ctrl like any other path.
[[crossing]]
scheme = "other"
from = ["rst_n", "ctrl_rst_n"]
modes = ["func"]
reason = "reset synchronizers with asynchronous assertion and synchronous release feed synchronous resets, since the kit's scan flip-flop has no reset pin; the reset scheme cannot follow a synchronous reset behind the synchronizer's asynchronous clear"

[[crossing]]
scheme = "other"
from = ["rst_n", "ctrl_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester holds both resets released through scan shift"

# Memory and register port bits that the specification fixes
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_arburst", "m_axi_awburst", "m_axi_arsize", "m_axi_awsize", "m_axi_arid[3]", "m_axi_awid[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]", "m_axi_awlen[2]", "m_axi_awlen[3]", "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]", "m_axi_wstrb[0]", "m_axi_wstrb[1]", "m_axi_wstrb[2]", "m_axi_wstrb[3]", "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "fixed by the interface: every burst is INCR of 16-byte beats at a 16-byte aligned address, IDs use bits 2 to 0, bursts are 16, 4 or 1 beats, every write strobes bytes 3 to 0, and a register response is OKAY or SLVERR"

[[allow]]
what = "unread_input"
names = ["m_axi_rlast", "m_axi_rid[3]", "m_axi_bid[3]", "m_axi_rresp[0]", "m_axi_bresp[0]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "ignored by the interface: the lanes count read beats, ID bit 3 is always 0, SLVERR and DECERR are counted alike, and register address bits 1 to 0 are ignored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout flow, so the RTL ties scan_out low"
