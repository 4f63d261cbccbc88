include = "signoff/eou64.limits.toml"
design = "designs/eou64.json"

[files]
synth = "build/eou64/synth/eou64.v"
def = "build/eou64/final/eou64.def"
gds = "build/eou64/final/eou64.gds"

[[mode]]
name = "func"
sdc = ["constraints/eou64_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eou64_shift.sdc"]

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

# Hardened partitions, with the views that their own flows write, each signed off at this
# grade. The coalescer is the 32-row unit's, with its views and sign-off runs. The report is
# named: with both grades' runs under build/signoff, the top's 800 MHz run otherwise took the
# coalescer's power and verdict from its 900 MHz run.
[[macro]]
name = "eou_coalescer"
lef = "build/eou_coalescer/views/eou_coalescer.lef"
gds = "build/eou_coalescer/final/eou_coalescer.gds"
lib = { slow = "build/eou_coalescer/views/eou_coalescer_slow.lib", typical = "build/eou_coalescer/views/eou_coalescer_typical.lib", fast = "build/eou_coalescer/views/eou_coalescer_fast.lib" }
report = "build/signoff/eou_coalescer/report.json"

[[macro]]
name = "eou64_lane"
lef = "build/eou64_lane/views/eou64_lane.lef"
gds = "build/eou64_lane/final/eou64_lane.gds"
lib = { slow = "build/eou64_lane/views/eou64_lane_slow.lib", typical = "build/eou64_lane/views/eou64_lane_typical.lib", fast = "build/eou64_lane/views/eou64_lane_fast.lib" }
report = "build/signoff/eou64_lane/report.json"

# SRAM macros inside the partitions
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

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
# Each reset enters two-stage synchronizers in the clock root. The core domain's assert
# asynchronously and release on the second edge of clk. The kit's scan flip-flop has no reset pin,
# so every register behind them is reset synchronously, through its D logic, and the core's ready
# and valid outputs are forced low by the synchronized reset itself. The control domain keeps
# registers through either reset alone, so its two synchronizers (u_ctrl_reset_sync and
# u_core_reset_ctrl_sync) take their reset into a capture flip-flop on clk that it clears at once, a
# sampling stage on clk and an output stage on clk_ctrl, which assert at clk_ctrl edges; those two are
# cleared asynchronously only at power-on.
# A fourth one, u_ctrl_valid_reset_sync, forces only s_axil_bvalid and s_axil_rvalid low. The reset
# scheme traces a raw reset through a stage's asynchronous clear into the logic behind it and takes
# each register there for the first stage of another synchronizer, so the registers that the resets
# reach are listed with their reasons.
[[crossing]]
scheme = "other"
from = ["rst_n", "ctrl_rst_n"]
to = ["u_clock_root.*"]
modes = ["func"]
reason = "the stages of the clock root's reset synchronizers and the divider's two registers, which the resets and their power-on OR clear asynchronously; the sampling stage of each clocked synchronizer samples that synchronizer's capture flip-flop, which its raw reset clears, as the first stage of a two-stage synchronizer whose second is the output stage on clk_ctrl, at least one clk cycle later"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_counters.*", "u_axi_read.*", "u_axi_write.*", "g_link*", "u_grad_slice.*", "u_regs_core.*", "u_lane*", "u_coalescer.*"]
modes = ["func"]
reason = "core-domain registers and the partitions' reset pins behind u_core_reset_sync, u_memory_reset_sync and u_gradient_reset_sync, each reset synchronously through its D logic since the kit's scan flip-flop has no reset pin; the core reset clears or drops all of them, and the scheme cannot follow a synchronous reset behind the synchronizer's asynchronous clear"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_regs.*"]
modes = ["func"]
reason = "control-domain registers and clock-gate enables, reached only at power-on: rst_n | ctrl_rst_n clears the sampling and output stages of the two clocked synchronizers asynchronously while both resets are asserted, which also holds the divider and stops clk_ctrl, and every control register is then reset (RATE, EPSILON and the table bases by config_reset_n) or reloaded before it is read; under either reset alone the control domain sees it only at clk_ctrl edges, which the reset-edge check tests at the AXI4-Lite readies and these gate enables"

[[crossing]]
scheme = "other"
from = ["rst_n", "ctrl_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester holds both resets released through scan shift"

# Memory and register port bits that the specification fixes
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_arburst", "m_axi_awburst", "m_axi_arsize", "m_axi_awsize", "m_axi_arid[3]", "m_axi_awid[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]", "m_axi_awlen[2]", "m_axi_awlen[3]", "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]", "m_axi_wstrb[0]", "m_axi_wstrb[1]", "m_axi_wstrb[2]", "m_axi_wstrb[3]", "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "fixed by the interface: every burst is INCR of 16-byte beats at a 16-byte aligned address, IDs use bits 2 to 0, bursts are 16, 4 or 1 beats, every write strobes bytes 3 to 0, and a register response is OKAY or SLVERR, so bit 0 of BRESP and RRESP is always 0"

[[allow]]
what = "unread_input"
names = ["m_axi_rlast", "m_axi_rid[3]", "m_axi_bid[3]", "m_axi_rresp[0]", "m_axi_bresp[0]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "ignored by the interface: the lanes count read beats, ID bit 3 is always 0, SLVERR and DECERR are counted alike, and register address bits 1 to 0 are ignored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout flow, so the RTL ties scan_out low"

# Outline at the derivative's RTL freeze: the 3:2 rectangle around two 64-row lanes and an
# 11.88 um channel, 435.78 by 290.52 um (Floorplan of the partitions, Derivative top)
[[goal]]
figure = "die_area_um2"
max = 126700
