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
