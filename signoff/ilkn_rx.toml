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
