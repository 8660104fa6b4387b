include = "signoff/ilkn_lane_group.limits.toml"
design = "designs/ilkn_lane_group.json"
patience = 2

[files]
synth = "build/ilkn_lane_group/synth/synth.v"
def = "build/ilkn_lane_group/layout/final.def"
gds = "build/ilkn_lane_group/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ilkn_lane_group.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ilkn_lane_group.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["views/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan chains are stitched after placement"

# PORT BUDGETS
# The SerDes ports keep the top's pin budgets. The core_clk ports are
# registered on both sides, and the top keeps 300 ps of each cycle for its
# flop and up to 100 um of wire.
[[timing.port]]
name = "serdes_data*"
modes = ["func"]
input_ns = [0.120, 0.805]
against = "pin"

[[timing.port]]
name = "serdes_lock*"
modes = ["func"]
output_ns = [0.0, 0.805]
against = "pin"

[[timing.port]]
name = "serdes_relock*"
modes = ["func"]
output_ns = [0.0, 0.805]
against = "pin"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
