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

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rx_rst_n"]
to = ["u_group_*.rx_rst_n"]
reason = "the raw rx reset goes only to the partitions, which synchronize it per lane; their own sign-off judges those synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request", "u_register_port.done"]
reason = "the register port's request and done levels, one bit each way"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.write_q", "u_register_port.address_q", "u_register_port.write_data_q"]
reason = "request fields held in reg_clk from the rise of request until the port is idle, taken in core_clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.core_read_data"]
reason = "read data held in core_clk while done is high, taken in reg_clk on the synchronized done"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
to = ["u_core_reset_sync.stage", "u_reg_reset_sync.stage"]
modes = ["func"]
reason = "outside resets, asserted at once and released through their reset synchronizers"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test mode holds every reset synchronizer output inactive, so no raw reset reaches a flop in shift"

# POWER
# The supply enters from the chip's bumps, VDD and VSS each on a 40 um grid
# offset by half a pitch, through 16 um pads on M9. Each pad feeds at nine
# points spread over its area.
[power]
sources.VDD = [["M9", 14.0, 14.0], ["M9", 14.0, 20.0], ["M9", 14.0, 26.0], ["M9", 20.0, 14.0], ["M9", 20.0, 20.0], ["M9", 20.0, 26.0], ["M9", 26.0, 14.0], ["M9", 26.0, 20.0], ["M9", 26.0, 26.0], ["M9", 14.0, 54.0], ["M9", 14.0, 60.0], ["M9", 14.0, 66.0], ["M9", 20.0, 54.0], ["M9", 20.0, 60.0], ["M9", 20.0, 66.0], ["M9", 26.0, 54.0], ["M9", 26.0, 60.0], ["M9", 26.0, 66.0], ["M9", 14.0, 94.0], ["M9", 14.0, 100.0], ["M9", 14.0, 106.0], ["M9", 20.0, 94.0], ["M9", 20.0, 100.0], ["M9", 20.0, 106.0], ["M9", 26.0, 94.0], ["M9", 26.0, 100.0], ["M9", 26.0, 106.0], ["M9", 14.0, 134.0], ["M9", 14.0, 140.0], ["M9", 14.0, 146.0], ["M9", 20.0, 134.0], ["M9", 20.0, 140.0], ["M9", 20.0, 146.0], ["M9", 26.0, 134.0], ["M9", 26.0, 140.0], ["M9", 26.0, 146.0], ["M9", 54.0, 14.0], ["M9", 54.0, 20.0], ["M9", 54.0, 26.0], ["M9", 60.0, 14.0], ["M9", 60.0, 20.0], ["M9", 60.0, 26.0], ["M9", 66.0, 14.0], ["M9", 66.0, 20.0], ["M9", 66.0, 26.0], ["M9", 54.0, 54.0], ["M9", 54.0, 60.0], ["M9", 54.0, 66.0], ["M9", 60.0, 54.0], ["M9", 60.0, 60.0], ["M9", 60.0, 66.0], ["M9", 66.0, 54.0], ["M9", 66.0, 60.0], ["M9", 66.0, 66.0], ["M9", 54.0, 94.0], ["M9", 54.0, 100.0], ["M9", 54.0, 106.0], ["M9", 60.0, 94.0], ["M9", 60.0, 100.0], ["M9", 60.0, 106.0], ["M9", 66.0, 94.0], ["M9", 66.0, 100.0], ["M9", 66.0, 106.0], ["M9", 54.0, 134.0], ["M9", 54.0, 140.0], ["M9", 54.0, 146.0], ["M9", 60.0, 134.0], ["M9", 60.0, 140.0], ["M9", 60.0, 146.0], ["M9", 66.0, 134.0], ["M9", 66.0, 140.0], ["M9", 66.0, 146.0], ["M9", 94.0, 14.0], ["M9", 94.0, 20.0], ["M9", 94.0, 26.0], ["M9", 100.0, 14.0], ["M9", 100.0, 20.0], ["M9", 100.0, 26.0], ["M9", 106.0, 14.0], ["M9", 106.0, 20.0], ["M9", 106.0, 26.0], ["M9", 94.0, 54.0], ["M9", 94.0, 60.0], ["M9", 94.0, 66.0], ["M9", 100.0, 54.0], ["M9", 100.0, 60.0], ["M9", 100.0, 66.0], ["M9", 106.0, 54.0], ["M9", 106.0, 60.0], ["M9", 106.0, 66.0], ["M9", 94.0, 94.0], ["M9", 94.0, 100.0], ["M9", 94.0, 106.0], ["M9", 100.0, 94.0], ["M9", 100.0, 100.0], ["M9", 100.0, 106.0], ["M9", 106.0, 94.0], ["M9", 106.0, 100.0], ["M9", 106.0, 106.0], ["M9", 94.0, 134.0], ["M9", 94.0, 140.0], ["M9", 94.0, 146.0], ["M9", 100.0, 134.0], ["M9", 100.0, 140.0], ["M9", 100.0, 146.0], ["M9", 106.0, 134.0], ["M9", 106.0, 140.0], ["M9", 106.0, 146.0], ["M9", 134.0, 14.0], ["M9", 134.0, 20.0], ["M9", 134.0, 26.0], ["M9", 140.0, 14.0], ["M9", 140.0, 20.0], ["M9", 140.0, 26.0], ["M9", 146.0, 14.0], ["M9", 146.0, 20.0], ["M9", 146.0, 26.0], ["M9", 134.0, 54.0], ["M9", 134.0, 60.0], ["M9", 134.0, 66.0], ["M9", 140.0, 54.0], ["M9", 140.0, 60.0], ["M9", 140.0, 66.0], ["M9", 146.0, 54.0], ["M9", 146.0, 60.0], ["M9", 146.0, 66.0], ["M9", 134.0, 94.0], ["M9", 134.0, 100.0], ["M9", 134.0, 106.0], ["M9", 140.0, 94.0], ["M9", 140.0, 100.0], ["M9", 140.0, 106.0], ["M9", 146.0, 94.0], ["M9", 146.0, 100.0], ["M9", 146.0, 106.0], ["M9", 134.0, 134.0], ["M9", 134.0, 140.0], ["M9", 134.0, 146.0], ["M9", 140.0, 134.0], ["M9", 140.0, 140.0], ["M9", 140.0, 146.0], ["M9", 146.0, 134.0], ["M9", 146.0, 140.0], ["M9", 146.0, 146.0], ["M9", 174.0, 14.0], ["M9", 174.0, 20.0], ["M9", 174.0, 26.0], ["M9", 180.0, 14.0], ["M9", 180.0, 20.0], ["M9", 180.0, 26.0], ["M9", 186.0, 14.0], ["M9", 186.0, 20.0], ["M9", 186.0, 26.0], ["M9", 174.0, 54.0], ["M9", 174.0, 60.0], ["M9", 174.0, 66.0], ["M9", 180.0, 54.0], ["M9", 180.0, 60.0], ["M9", 180.0, 66.0], ["M9", 186.0, 54.0], ["M9", 186.0, 60.0], ["M9", 186.0, 66.0], ["M9", 174.0, 94.0], ["M9", 174.0, 100.0], ["M9", 174.0, 106.0], ["M9", 180.0, 94.0], ["M9", 180.0, 100.0], ["M9", 180.0, 106.0], ["M9", 186.0, 94.0], ["M9", 186.0, 100.0], ["M9", 186.0, 106.0], ["M9", 174.0, 134.0], ["M9", 174.0, 140.0], ["M9", 174.0, 146.0], ["M9", 180.0, 134.0], ["M9", 180.0, 140.0], ["M9", 180.0, 146.0], ["M9", 186.0, 134.0], ["M9", 186.0, 140.0], ["M9", 186.0, 146.0], ["M9", 214.0, 14.0], ["M9", 214.0, 20.0], ["M9", 214.0, 26.0], ["M9", 220.0, 14.0], ["M9", 220.0, 20.0], ["M9", 220.0, 26.0], ["M9", 226.0, 14.0], ["M9", 226.0, 20.0], ["M9", 226.0, 26.0], ["M9", 214.0, 54.0], ["M9", 214.0, 60.0], ["M9", 214.0, 66.0], ["M9", 220.0, 54.0], ["M9", 220.0, 60.0], ["M9", 220.0, 66.0], ["M9", 226.0, 54.0], ["M9", 226.0, 60.0], ["M9", 226.0, 66.0], ["M9", 214.0, 94.0], ["M9", 214.0, 100.0], ["M9", 214.0, 106.0], ["M9", 220.0, 94.0], ["M9", 220.0, 100.0], ["M9", 220.0, 106.0], ["M9", 226.0, 94.0], ["M9", 226.0, 100.0], ["M9", 226.0, 106.0], ["M9", 214.0, 134.0], ["M9", 214.0, 140.0], ["M9", 214.0, 146.0], ["M9", 220.0, 134.0], ["M9", 220.0, 140.0], ["M9", 220.0, 146.0], ["M9", 226.0, 134.0], ["M9", 226.0, 140.0], ["M9", 226.0, 146.0], ["M9", 254.0, 14.0], ["M9", 254.0, 20.0], ["M9", 254.0, 26.0], ["M9", 260.0, 14.0], ["M9", 260.0, 20.0], ["M9", 260.0, 26.0], ["M9", 266.0, 14.0], ["M9", 266.0, 20.0], ["M9", 266.0, 26.0], ["M9", 254.0, 54.0], ["M9", 254.0, 60.0], ["M9", 254.0, 66.0], ["M9", 260.0, 54.0], ["M9", 260.0, 60.0], ["M9", 260.0, 66.0], ["M9", 266.0, 54.0], ["M9", 266.0, 60.0], ["M9", 266.0, 66.0], ["M9", 254.0, 94.0], ["M9", 254.0, 100.0], ["M9", 254.0, 106.0], ["M9", 260.0, 94.0], ["M9", 260.0, 100.0], ["M9", 260.0, 106.0], ["M9", 266.0, 94.0], ["M9", 266.0, 100.0], ["M9", 266.0, 106.0], ["M9", 254.0, 134.0], ["M9", 254.0, 140.0], ["M9", 254.0, 146.0], ["M9", 260.0, 134.0], ["M9", 260.0, 140.0], ["M9", 260.0, 146.0], ["M9", 266.0, 134.0], ["M9", 266.0, 140.0], ["M9", 266.0, 146.0], ["M9", 294.0, 14.0], ["M9", 294.0, 20.0], ["M9", 294.0, 26.0], ["M9", 300.0, 14.0], ["M9", 300.0, 20.0], ["M9", 300.0, 26.0], ["M9", 306.0, 14.0], ["M9", 306.0, 20.0], ["M9", 306.0, 26.0], ["M9", 294.0, 54.0], ["M9", 294.0, 60.0], ["M9", 294.0, 66.0], ["M9", 300.0, 54.0], ["M9", 300.0, 60.0], ["M9", 300.0, 66.0], ["M9", 306.0, 54.0], ["M9", 306.0, 60.0], ["M9", 306.0, 66.0], ["M9", 294.0, 94.0], ["M9", 294.0, 100.0], ["M9", 294.0, 106.0], ["M9", 300.0, 94.0], ["M9", 300.0, 100.0], ["M9", 300.0, 106.0], ["M9", 306.0, 94.0], ["M9", 306.0, 100.0], ["M9", 306.0, 106.0], ["M9", 294.0, 134.0], ["M9", 294.0, 140.0], ["M9", 294.0, 146.0], ["M9", 300.0, 134.0], ["M9", 300.0, 140.0], ["M9", 300.0, 146.0], ["M9", 306.0, 134.0], ["M9", 306.0, 140.0], ["M9", 306.0, 146.0]]
sources.VSS = [["M9", 34.0, 34.0], ["M9", 34.0, 40.0], ["M9", 34.0, 46.0], ["M9", 40.0, 34.0], ["M9", 40.0, 40.0], ["M9", 40.0, 46.0], ["M9", 46.0, 34.0], ["M9", 46.0, 40.0], ["M9", 46.0, 46.0], ["M9", 34.0, 74.0], ["M9", 34.0, 80.0], ["M9", 34.0, 86.0], ["M9", 40.0, 74.0], ["M9", 40.0, 80.0], ["M9", 40.0, 86.0], ["M9", 46.0, 74.0], ["M9", 46.0, 80.0], ["M9", 46.0, 86.0], ["M9", 34.0, 114.0], ["M9", 34.0, 120.0], ["M9", 34.0, 126.0], ["M9", 40.0, 114.0], ["M9", 40.0, 120.0], ["M9", 40.0, 126.0], ["M9", 46.0, 114.0], ["M9", 46.0, 120.0], ["M9", 46.0, 126.0], ["M9", 74.0, 34.0], ["M9", 74.0, 40.0], ["M9", 74.0, 46.0], ["M9", 80.0, 34.0], ["M9", 80.0, 40.0], ["M9", 80.0, 46.0], ["M9", 86.0, 34.0], ["M9", 86.0, 40.0], ["M9", 86.0, 46.0], ["M9", 74.0, 74.0], ["M9", 74.0, 80.0], ["M9", 74.0, 86.0], ["M9", 80.0, 74.0], ["M9", 80.0, 80.0], ["M9", 80.0, 86.0], ["M9", 86.0, 74.0], ["M9", 86.0, 80.0], ["M9", 86.0, 86.0], ["M9", 74.0, 114.0], ["M9", 74.0, 120.0], ["M9", 74.0, 126.0], ["M9", 80.0, 114.0], ["M9", 80.0, 120.0], ["M9", 80.0, 126.0], ["M9", 86.0, 114.0], ["M9", 86.0, 120.0], ["M9", 86.0, 126.0], ["M9", 114.0, 34.0], ["M9", 114.0, 40.0], ["M9", 114.0, 46.0], ["M9", 120.0, 34.0], ["M9", 120.0, 40.0], ["M9", 120.0, 46.0], ["M9", 126.0, 34.0], ["M9", 126.0, 40.0], ["M9", 126.0, 46.0], ["M9", 114.0, 74.0], ["M9", 114.0, 80.0], ["M9", 114.0, 86.0], ["M9", 120.0, 74.0], ["M9", 120.0, 80.0], ["M9", 120.0, 86.0], ["M9", 126.0, 74.0], ["M9", 126.0, 80.0], ["M9", 126.0, 86.0], ["M9", 114.0, 114.0], ["M9", 114.0, 120.0], ["M9", 114.0, 126.0], ["M9", 120.0, 114.0], ["M9", 120.0, 120.0], ["M9", 120.0, 126.0], ["M9", 126.0, 114.0], ["M9", 126.0, 120.0], ["M9", 126.0, 126.0], ["M9", 154.0, 34.0], ["M9", 154.0, 40.0], ["M9", 154.0, 46.0], ["M9", 160.0, 34.0], ["M9", 160.0, 40.0], ["M9", 160.0, 46.0], ["M9", 166.0, 34.0], ["M9", 166.0, 40.0], ["M9", 166.0, 46.0], ["M9", 154.0, 74.0], ["M9", 154.0, 80.0], ["M9", 154.0, 86.0], ["M9", 160.0, 74.0], ["M9", 160.0, 80.0], ["M9", 160.0, 86.0], ["M9", 166.0, 74.0], ["M9", 166.0, 80.0], ["M9", 166.0, 86.0], ["M9", 154.0, 114.0], ["M9", 154.0, 120.0], ["M9", 154.0, 126.0], ["M9", 160.0, 114.0], ["M9", 160.0, 120.0], ["M9", 160.0, 126.0], ["M9", 166.0, 114.0], ["M9", 166.0, 120.0], ["M9", 166.0, 126.0], ["M9", 194.0, 34.0], ["M9", 194.0, 40.0], ["M9", 194.0, 46.0], ["M9", 200.0, 34.0], ["M9", 200.0, 40.0], ["M9", 200.0, 46.0], ["M9", 206.0, 34.0], ["M9", 206.0, 40.0], ["M9", 206.0, 46.0], ["M9", 194.0, 74.0], ["M9", 194.0, 80.0], ["M9", 194.0, 86.0], ["M9", 200.0, 74.0], ["M9", 200.0, 80.0], ["M9", 200.0, 86.0], ["M9", 206.0, 74.0], ["M9", 206.0, 80.0], ["M9", 206.0, 86.0], ["M9", 194.0, 114.0], ["M9", 194.0, 120.0], ["M9", 194.0, 126.0], ["M9", 200.0, 114.0], ["M9", 200.0, 120.0], ["M9", 200.0, 126.0], ["M9", 206.0, 114.0], ["M9", 206.0, 120.0], ["M9", 206.0, 126.0], ["M9", 234.0, 34.0], ["M9", 234.0, 40.0], ["M9", 234.0, 46.0], ["M9", 240.0, 34.0], ["M9", 240.0, 40.0], ["M9", 240.0, 46.0], ["M9", 246.0, 34.0], ["M9", 246.0, 40.0], ["M9", 246.0, 46.0], ["M9", 234.0, 74.0], ["M9", 234.0, 80.0], ["M9", 234.0, 86.0], ["M9", 240.0, 74.0], ["M9", 240.0, 80.0], ["M9", 240.0, 86.0], ["M9", 246.0, 74.0], ["M9", 246.0, 80.0], ["M9", 246.0, 86.0], ["M9", 234.0, 114.0], ["M9", 234.0, 120.0], ["M9", 234.0, 126.0], ["M9", 240.0, 114.0], ["M9", 240.0, 120.0], ["M9", 240.0, 126.0], ["M9", 246.0, 114.0], ["M9", 246.0, 120.0], ["M9", 246.0, 126.0], ["M9", 274.0, 34.0], ["M9", 274.0, 40.0], ["M9", 274.0, 46.0], ["M9", 280.0, 34.0], ["M9", 280.0, 40.0], ["M9", 280.0, 46.0], ["M9", 286.0, 34.0], ["M9", 286.0, 40.0], ["M9", 286.0, 46.0], ["M9", 274.0, 74.0], ["M9", 274.0, 80.0], ["M9", 274.0, 86.0], ["M9", 280.0, 74.0], ["M9", 280.0, 80.0], ["M9", 280.0, 86.0], ["M9", 286.0, 74.0], ["M9", 286.0, 80.0], ["M9", 286.0, 86.0], ["M9", 274.0, 114.0], ["M9", 274.0, 120.0], ["M9", 274.0, 126.0], ["M9", 280.0, 114.0], ["M9", 280.0, 120.0], ["M9", 280.0, 126.0], ["M9", 286.0, 114.0], ["M9", 286.0, 120.0], ["M9", 286.0, 126.0]]

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock trees"
