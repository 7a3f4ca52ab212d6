include = ["signoff/meq_top.limits.toml", "signoff/meq_top.power.toml"]
# the divided clocks are gated from clk_core with a fixed phase, so every
# crossing among the three is a synchronous, timed path
related_clocks = [["clk_core", "clk_half", "clk_qtr"]]
design = "designs/meq_top.json"

[files]
synth = "build/flow/meq_top/results/asap7/meq_top/base/1_2_yosys.v"
odb = "build/flow/meq_top/results/asap7/meq_top/base/6_final.odb"
gds = "build/flow/meq_top/results/asap7/meq_top/base/6_final.gds"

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
lef = "build/flow/meq_lane/results/asap7/meq_lane/base/meq_lane.lef"
gds = "build/flow/meq_lane/results/asap7/meq_lane/base/6_final.gds"
lib = { slow = "build/flow/meq_lane/results/asap7/meq_lane/base/meq_lane_slow.lib", typical = "build/flow/meq_lane/results/asap7/meq_lane/base/meq_lane_typical.lib", fast = "build/flow/meq_lane/results/asap7/meq_lane/base/meq_lane_fast.lib" }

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
