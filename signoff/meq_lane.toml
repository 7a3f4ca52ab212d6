include = "signoff/meq_lane.limits.toml"
# the divided clocks are gated from clk_core with a fixed phase, so every
# crossing among the three is a synchronous, timed path
related_clocks = [["clk_core", "clk_half", "clk_qtr"]]
design = "designs/meq_lane.json"

# the flow's work folder (-D lane=... to judge another build)
[vars]
lane = "build/flow/meq_lane"

[files]
synth = "$lane/results/asap7/meq_lane/base/1_2_yosys.v"
odb = "$lane/results/asap7/meq_lane/base/6_final.odb"
gds = "$lane/results/asap7/meq_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/meq_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/meq_lane.shift.sdc"]

# The lane's own port budgets, from the top's structure: playback leaves the
# top 40 ps of its 650 ps for the port buffer; clk_core outputs are valid 250 ps
# after the mean arrival; the clk_half and clk_qtr buses are registered on both
# sides with one wire across the top, so each side gets half the period.
[[timing.port]]
name = ["pb_valid", "pb_data*"]
input_ns = [0.040, 0.690]

[[timing.port]]
name = ["pb_ready", "ps_*"]
output_ns = [0.0, 0.750]

[[timing.port]]
name = ["rst_core_n", "scan_*"]
input_ns = [0.040, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["rst_half_n", "cfg_*"]
input_ns = [0.040, 1.000]
output_ns = [0.0, 1.000]

[[timing.port]]
name = ["rst_qtr_n", "err_*", "tap_*"]
input_ns = [0.040, 2.000]
output_ns = [0.0, 2.000]

# every port: an on-chip neighbour's mid-size driver and load
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# scan is stitched by the project's scan script after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added after synthesis; scan_en is 0 in the functional mode"

[[allow]]
what = "constant_output"
names = ["cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "no lane configuration register has bits above 25, so reads return 0 there"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no lane configuration register has bits above 25"
