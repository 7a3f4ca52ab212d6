include = ["signoff/meq_top.limits.toml", "signoff/meq_top.power.toml"]
# the divided clocks are gated from clk_core with a fixed phase, so every
# crossing among the three is a synchronous, timed path
related_clocks = [["clk_core", "clk_half", "clk_qtr"]]
design = "designs/meq_top.json"
# the top reads eight routed lanes and ten SRAMs: every tool's time-out is
# four times the default
patience = 4

# the flow's work folders of the two levels (-D top=... or lane=... to judge
# another build)
[vars]
top = "build/flow/meq_top"
lane = "build/flow/meq_lane"

[files]
synth = "$top/results/asap7/meq_top/base/1_2_yosys.v"
odb = "$top/results/asap7/meq_top/base/6_final.odb"
gds = "$top/results/asap7/meq_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/meq_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/meq_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "meq_lane"
lef = "$lane/results/asap7/meq_lane/base/meq_lane.lef"
gds = "$lane/results/asap7/meq_lane/base/6_final.gds"
lib = { slow = "$lane/results/asap7/meq_lane/base/meq_lane_slow.lib", typical = "$lane/results/asap7/meq_lane/base/meq_lane_typical.lib", fast = "$lane/results/asap7/meq_lane/base/meq_lane_fast.lib" }

# The project's own budgets. div_sync comes from the chip beside the clock
# generator; pb_ready leaves each lane 250 ps after the mean arrival and passes
# a port buffer; the scan ports are wired straight to the lanes' scan ports.
[[timing.port]]
name = ["div_sync", "scan_*"]
input_ns = [0.040, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["pb_ready*"]
output_ns = [0.0, 0.600]

# in shift every port keeps its functional budget, on scan_clk
[[timing.port]]
name = ["pb_valid*", "pb_data*"]
modes = ["shift"]
input_ns = [0.040, 0.650]

[[timing.port]]
name = ["eq_*"]
modes = ["shift"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]

# scan is stitched by the project's scan script after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added after synthesis; scan_en is 0 in the functional mode"

# The host's responses are OKAY (0b00) or SLVERR (0b10), so their low bit is
# always 0, and registers and SRAM halves are 32-bit words, so the two low
# address bits select nothing (doc/interface.rst, host interface).
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "responses are OKAY (0b00) or SLVERR (0b10): the low bit is always 0"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "every register and SRAM half is a 32-bit word: the two low address bits select nothing"

# the three reset pins pass each through its own synchronizer (u_rst_*)
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_half_n", "rst_qtr_n"]
to = ["u_rst_core.meta_q", "u_rst_half.meta_q", "u_rst_qtr.meta_q"]
modes = ["func"]
reason = "each domain's reset pin is asserted asynchronously and released through its two-stage synchronizer"

# bits 26 to 31 of a lane's configuration read data are constant 0 (the lane's
# own sign-off lists them as constant outputs), so its view gives them no arc
[[crossing]]
scheme = "static"
from = ["u_lane*.cfg_rdata[26]", "u_lane*.cfg_rdata[27]", "u_lane*.cfg_rdata[28]", "u_lane*.cfg_rdata[29]", "u_lane*.cfg_rdata[30]", "u_lane*.cfg_rdata[31]"]
to = ["u_axil.axi_rdata"]
reason = "bits 26 to 31 of every lane's cfg_rdata are tied to 0: no lane configuration register is wider than 26 bits"
