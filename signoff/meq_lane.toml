include = "signoff/meq_lane.limits.toml"
design = "designs/meq_lane.json"

[files]
synth = "build/flow/meq_lane/results/asap7/meq_lane/base/1_2_yosys.v"
odb = "build/flow/meq_lane/results/asap7/meq_lane/base/6_final.odb"
gds = "build/flow/meq_lane/results/asap7/meq_lane/base/6_final.gds"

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
