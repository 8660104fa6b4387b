include = "signoff/ilkn_rx.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/ilkn_rx/synth/synth.v"
def = "build/ilkn_rx/layout/final.def"
gds = "build/ilkn_rx/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ilkn_rx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ilkn_rx.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["views/fakeregfile_64x64.sv"]

[[macro]]
name = "ilkn_lane_group"
lef = "build/ilkn_lane_group/views/ilkn_lane_group.lef"
gds = "build/ilkn_lane_group/layout/final.gds"
lib = { slow = "build/ilkn_lane_group/views/ilkn_lane_group_SS.lib", typical = "build/ilkn_lane_group/views/ilkn_lane_group_TT.lib", fast = "build/ilkn_lane_group/views/ilkn_lane_group_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan chains are stitched after placement"

# PORT BUDGETS
# In functional mode the scan ports are held by the tester and only need a
# bound; the partitions' own scan pins keep 300 ps.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.05]
output_ns = [0.0, 0.05]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
