include = "signoff/ilkn_rx.limits.toml"
design = "designs/ilkn_rx_eco.json"
patience = 3

[files]
synth = "build/ilkn_rx_eco/synth/synth.v"
def = "build/ilkn_rx_eco/layout/final.def"
gds = "build/ilkn_rx_eco/layout/final.gds"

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
# offset by half a pitch. A 16 um pad sits over each bump column's group of
# five M9 straps, and feeds at a point on each strap under it in three rows.
# The lines are written by scripts/bump_sources.py for the die outline.
[power]
sources.VDD = [["M9", 12.4, 14.0], ["M9", 12.4, 20.0], ["M9", 12.4, 26.0], ["M9", 16.0, 14.0], ["M9", 16.0, 20.0], ["M9", 16.0, 26.0], ["M9", 20.0, 14.0], ["M9", 20.0, 20.0], ["M9", 20.0, 26.0], ["M9", 24.0, 14.0], ["M9", 24.0, 20.0], ["M9", 24.0, 26.0], ["M9", 27.6, 14.0], ["M9", 27.6, 20.0], ["M9", 27.6, 26.0], ["M9", 12.4, 54.0], ["M9", 12.4, 60.0], ["M9", 12.4, 66.0], ["M9", 16.0, 54.0], ["M9", 16.0, 60.0], ["M9", 16.0, 66.0], ["M9", 20.0, 54.0], ["M9", 20.0, 60.0], ["M9", 20.0, 66.0], ["M9", 24.0, 54.0], ["M9", 24.0, 60.0], ["M9", 24.0, 66.0], ["M9", 27.6, 54.0], ["M9", 27.6, 60.0], ["M9", 27.6, 66.0], ["M9", 12.4, 94.0], ["M9", 12.4, 100.0], ["M9", 12.4, 106.0], ["M9", 16.0, 94.0], ["M9", 16.0, 100.0], ["M9", 16.0, 106.0], ["M9", 20.0, 94.0], ["M9", 20.0, 100.0], ["M9", 20.0, 106.0], ["M9", 24.0, 94.0], ["M9", 24.0, 100.0], ["M9", 24.0, 106.0], ["M9", 27.6, 94.0], ["M9", 27.6, 100.0], ["M9", 27.6, 106.0], ["M9", 52.4, 14.0], ["M9", 52.4, 20.0], ["M9", 52.4, 26.0], ["M9", 56.0, 14.0], ["M9", 56.0, 20.0], ["M9", 56.0, 26.0], ["M9", 60.0, 14.0], ["M9", 60.0, 20.0], ["M9", 60.0, 26.0], ["M9", 64.0, 14.0], ["M9", 64.0, 20.0], ["M9", 64.0, 26.0], ["M9", 67.6, 14.0], ["M9", 67.6, 20.0], ["M9", 67.6, 26.0], ["M9", 52.4, 54.0], ["M9", 52.4, 60.0], ["M9", 52.4, 66.0], ["M9", 56.0, 54.0], ["M9", 56.0, 60.0], ["M9", 56.0, 66.0], ["M9", 60.0, 54.0], ["M9", 60.0, 60.0], ["M9", 60.0, 66.0], ["M9", 64.0, 54.0], ["M9", 64.0, 60.0], ["M9", 64.0, 66.0], ["M9", 67.6, 54.0], ["M9", 67.6, 60.0], ["M9", 67.6, 66.0], ["M9", 52.4, 94.0], ["M9", 52.4, 100.0], ["M9", 52.4, 106.0], ["M9", 56.0, 94.0], ["M9", 56.0, 100.0], ["M9", 56.0, 106.0], ["M9", 60.0, 94.0], ["M9", 60.0, 100.0], ["M9", 60.0, 106.0], ["M9", 64.0, 94.0], ["M9", 64.0, 100.0], ["M9", 64.0, 106.0], ["M9", 67.6, 94.0], ["M9", 67.6, 100.0], ["M9", 67.6, 106.0], ["M9", 92.4, 14.0], ["M9", 92.4, 20.0], ["M9", 92.4, 26.0], ["M9", 96.0, 14.0], ["M9", 96.0, 20.0], ["M9", 96.0, 26.0], ["M9", 100.0, 14.0], ["M9", 100.0, 20.0], ["M9", 100.0, 26.0], ["M9", 104.0, 14.0], ["M9", 104.0, 20.0], ["M9", 104.0, 26.0], ["M9", 107.6, 14.0], ["M9", 107.6, 20.0], ["M9", 107.6, 26.0], ["M9", 92.4, 54.0], ["M9", 92.4, 60.0], ["M9", 92.4, 66.0], ["M9", 96.0, 54.0], ["M9", 96.0, 60.0], ["M9", 96.0, 66.0], ["M9", 100.0, 54.0], ["M9", 100.0, 60.0], ["M9", 100.0, 66.0], ["M9", 104.0, 54.0], ["M9", 104.0, 60.0], ["M9", 104.0, 66.0], ["M9", 107.6, 54.0], ["M9", 107.6, 60.0], ["M9", 107.6, 66.0], ["M9", 92.4, 94.0], ["M9", 92.4, 100.0], ["M9", 92.4, 106.0], ["M9", 96.0, 94.0], ["M9", 96.0, 100.0], ["M9", 96.0, 106.0], ["M9", 100.0, 94.0], ["M9", 100.0, 100.0], ["M9", 100.0, 106.0], ["M9", 104.0, 94.0], ["M9", 104.0, 100.0], ["M9", 104.0, 106.0], ["M9", 107.6, 94.0], ["M9", 107.6, 100.0], ["M9", 107.6, 106.0], ["M9", 132.4, 14.0], ["M9", 132.4, 20.0], ["M9", 132.4, 26.0], ["M9", 136.0, 14.0], ["M9", 136.0, 20.0], ["M9", 136.0, 26.0], ["M9", 140.0, 14.0], ["M9", 140.0, 20.0], ["M9", 140.0, 26.0], ["M9", 144.0, 14.0], ["M9", 144.0, 20.0], ["M9", 144.0, 26.0], ["M9", 147.6, 14.0], ["M9", 147.6, 20.0], ["M9", 147.6, 26.0], ["M9", 132.4, 54.0], ["M9", 132.4, 60.0], ["M9", 132.4, 66.0], ["M9", 136.0, 54.0], ["M9", 136.0, 60.0], ["M9", 136.0, 66.0], ["M9", 140.0, 54.0], ["M9", 140.0, 60.0], ["M9", 140.0, 66.0], ["M9", 144.0, 54.0], ["M9", 144.0, 60.0], ["M9", 144.0, 66.0], ["M9", 147.6, 54.0], ["M9", 147.6, 60.0], ["M9", 147.6, 66.0], ["M9", 132.4, 94.0], ["M9", 132.4, 100.0], ["M9", 132.4, 106.0], ["M9", 136.0, 94.0], ["M9", 136.0, 100.0], ["M9", 136.0, 106.0], ["M9", 140.0, 94.0], ["M9", 140.0, 100.0], ["M9", 140.0, 106.0], ["M9", 144.0, 94.0], ["M9", 144.0, 100.0], ["M9", 144.0, 106.0], ["M9", 147.6, 94.0], ["M9", 147.6, 100.0], ["M9", 147.6, 106.0], ["M9", 172.4, 14.0], ["M9", 172.4, 20.0], ["M9", 172.4, 26.0], ["M9", 176.0, 14.0], ["M9", 176.0, 20.0], ["M9", 176.0, 26.0], ["M9", 180.0, 14.0], ["M9", 180.0, 20.0], ["M9", 180.0, 26.0], ["M9", 184.0, 14.0], ["M9", 184.0, 20.0], ["M9", 184.0, 26.0], ["M9", 187.6, 14.0], ["M9", 187.6, 20.0], ["M9", 187.6, 26.0], ["M9", 172.4, 54.0], ["M9", 172.4, 60.0], ["M9", 172.4, 66.0], ["M9", 176.0, 54.0], ["M9", 176.0, 60.0], ["M9", 176.0, 66.0], ["M9", 180.0, 54.0], ["M9", 180.0, 60.0], ["M9", 180.0, 66.0], ["M9", 184.0, 54.0], ["M9", 184.0, 60.0], ["M9", 184.0, 66.0], ["M9", 187.6, 54.0], ["M9", 187.6, 60.0], ["M9", 187.6, 66.0], ["M9", 172.4, 94.0], ["M9", 172.4, 100.0], ["M9", 172.4, 106.0], ["M9", 176.0, 94.0], ["M9", 176.0, 100.0], ["M9", 176.0, 106.0], ["M9", 180.0, 94.0], ["M9", 180.0, 100.0], ["M9", 180.0, 106.0], ["M9", 184.0, 94.0], ["M9", 184.0, 100.0], ["M9", 184.0, 106.0], ["M9", 187.6, 94.0], ["M9", 187.6, 100.0], ["M9", 187.6, 106.0], ["M9", 212.4, 14.0], ["M9", 212.4, 20.0], ["M9", 212.4, 26.0], ["M9", 216.0, 14.0], ["M9", 216.0, 20.0], ["M9", 216.0, 26.0], ["M9", 220.0, 14.0], ["M9", 220.0, 20.0], ["M9", 220.0, 26.0], ["M9", 224.0, 14.0], ["M9", 224.0, 20.0], ["M9", 224.0, 26.0], ["M9", 227.6, 14.0], ["M9", 227.6, 20.0], ["M9", 227.6, 26.0], ["M9", 212.4, 54.0], ["M9", 212.4, 60.0], ["M9", 212.4, 66.0], ["M9", 216.0, 54.0], ["M9", 216.0, 60.0], ["M9", 216.0, 66.0], ["M9", 220.0, 54.0], ["M9", 220.0, 60.0], ["M9", 220.0, 66.0], ["M9", 224.0, 54.0], ["M9", 224.0, 60.0], ["M9", 224.0, 66.0], ["M9", 227.6, 54.0], ["M9", 227.6, 60.0], ["M9", 227.6, 66.0], ["M9", 212.4, 94.0], ["M9", 212.4, 100.0], ["M9", 212.4, 106.0], ["M9", 216.0, 94.0], ["M9", 216.0, 100.0], ["M9", 216.0, 106.0], ["M9", 220.0, 94.0], ["M9", 220.0, 100.0], ["M9", 220.0, 106.0], ["M9", 224.0, 94.0], ["M9", 224.0, 100.0], ["M9", 224.0, 106.0], ["M9", 227.6, 94.0], ["M9", 227.6, 100.0], ["M9", 227.6, 106.0], ["M9", 252.4, 14.0], ["M9", 252.4, 20.0], ["M9", 252.4, 26.0], ["M9", 256.0, 14.0], ["M9", 256.0, 20.0], ["M9", 256.0, 26.0], ["M9", 260.0, 14.0], ["M9", 260.0, 20.0], ["M9", 260.0, 26.0], ["M9", 264.0, 14.0], ["M9", 264.0, 20.0], ["M9", 264.0, 26.0], ["M9", 267.6, 14.0], ["M9", 267.6, 20.0], ["M9", 267.6, 26.0], ["M9", 252.4, 54.0], ["M9", 252.4, 60.0], ["M9", 252.4, 66.0], ["M9", 256.0, 54.0], ["M9", 256.0, 60.0], ["M9", 256.0, 66.0], ["M9", 260.0, 54.0], ["M9", 260.0, 60.0], ["M9", 260.0, 66.0], ["M9", 264.0, 54.0], ["M9", 264.0, 60.0], ["M9", 264.0, 66.0], ["M9", 267.6, 54.0], ["M9", 267.6, 60.0], ["M9", 267.6, 66.0], ["M9", 252.4, 94.0], ["M9", 252.4, 100.0], ["M9", 252.4, 106.0], ["M9", 256.0, 94.0], ["M9", 256.0, 100.0], ["M9", 256.0, 106.0], ["M9", 260.0, 94.0], ["M9", 260.0, 100.0], ["M9", 260.0, 106.0], ["M9", 264.0, 94.0], ["M9", 264.0, 100.0], ["M9", 264.0, 106.0], ["M9", 267.6, 94.0], ["M9", 267.6, 100.0], ["M9", 267.6, 106.0], ["M9", 292.4, 14.0], ["M9", 292.4, 20.0], ["M9", 292.4, 26.0], ["M9", 296.0, 14.0], ["M9", 296.0, 20.0], ["M9", 296.0, 26.0], ["M9", 300.0, 14.0], ["M9", 300.0, 20.0], ["M9", 300.0, 26.0], ["M9", 304.0, 14.0], ["M9", 304.0, 20.0], ["M9", 304.0, 26.0], ["M9", 307.6, 14.0], ["M9", 307.6, 20.0], ["M9", 307.6, 26.0], ["M9", 292.4, 54.0], ["M9", 292.4, 60.0], ["M9", 292.4, 66.0], ["M9", 296.0, 54.0], ["M9", 296.0, 60.0], ["M9", 296.0, 66.0], ["M9", 300.0, 54.0], ["M9", 300.0, 60.0], ["M9", 300.0, 66.0], ["M9", 304.0, 54.0], ["M9", 304.0, 60.0], ["M9", 304.0, 66.0], ["M9", 307.6, 54.0], ["M9", 307.6, 60.0], ["M9", 307.6, 66.0], ["M9", 292.4, 94.0], ["M9", 292.4, 100.0], ["M9", 292.4, 106.0], ["M9", 296.0, 94.0], ["M9", 296.0, 100.0], ["M9", 296.0, 106.0], ["M9", 300.0, 94.0], ["M9", 300.0, 100.0], ["M9", 300.0, 106.0], ["M9", 304.0, 94.0], ["M9", 304.0, 100.0], ["M9", 304.0, 106.0], ["M9", 307.6, 94.0], ["M9", 307.6, 100.0], ["M9", 307.6, 106.0]]
sources.VSS = [["M9", 32.4, 34.0], ["M9", 32.4, 40.0], ["M9", 32.4, 46.0], ["M9", 36.0, 34.0], ["M9", 36.0, 40.0], ["M9", 36.0, 46.0], ["M9", 40.0, 34.0], ["M9", 40.0, 40.0], ["M9", 40.0, 46.0], ["M9", 44.0, 34.0], ["M9", 44.0, 40.0], ["M9", 44.0, 46.0], ["M9", 47.6, 34.0], ["M9", 47.6, 40.0], ["M9", 47.6, 46.0], ["M9", 32.4, 74.0], ["M9", 32.4, 80.0], ["M9", 32.4, 86.0], ["M9", 36.0, 74.0], ["M9", 36.0, 80.0], ["M9", 36.0, 86.0], ["M9", 40.0, 74.0], ["M9", 40.0, 80.0], ["M9", 40.0, 86.0], ["M9", 44.0, 74.0], ["M9", 44.0, 80.0], ["M9", 44.0, 86.0], ["M9", 47.6, 74.0], ["M9", 47.6, 80.0], ["M9", 47.6, 86.0], ["M9", 32.4, 114.0], ["M9", 32.4, 120.0], ["M9", 32.4, 126.0], ["M9", 36.0, 114.0], ["M9", 36.0, 120.0], ["M9", 36.0, 126.0], ["M9", 40.0, 114.0], ["M9", 40.0, 120.0], ["M9", 40.0, 126.0], ["M9", 44.0, 114.0], ["M9", 44.0, 120.0], ["M9", 44.0, 126.0], ["M9", 47.6, 114.0], ["M9", 47.6, 120.0], ["M9", 47.6, 126.0], ["M9", 72.4, 34.0], ["M9", 72.4, 40.0], ["M9", 72.4, 46.0], ["M9", 76.0, 34.0], ["M9", 76.0, 40.0], ["M9", 76.0, 46.0], ["M9", 80.0, 34.0], ["M9", 80.0, 40.0], ["M9", 80.0, 46.0], ["M9", 84.0, 34.0], ["M9", 84.0, 40.0], ["M9", 84.0, 46.0], ["M9", 87.6, 34.0], ["M9", 87.6, 40.0], ["M9", 87.6, 46.0], ["M9", 72.4, 74.0], ["M9", 72.4, 80.0], ["M9", 72.4, 86.0], ["M9", 76.0, 74.0], ["M9", 76.0, 80.0], ["M9", 76.0, 86.0], ["M9", 80.0, 74.0], ["M9", 80.0, 80.0], ["M9", 80.0, 86.0], ["M9", 84.0, 74.0], ["M9", 84.0, 80.0], ["M9", 84.0, 86.0], ["M9", 87.6, 74.0], ["M9", 87.6, 80.0], ["M9", 87.6, 86.0], ["M9", 72.4, 114.0], ["M9", 72.4, 120.0], ["M9", 72.4, 126.0], ["M9", 76.0, 114.0], ["M9", 76.0, 120.0], ["M9", 76.0, 126.0], ["M9", 80.0, 114.0], ["M9", 80.0, 120.0], ["M9", 80.0, 126.0], ["M9", 84.0, 114.0], ["M9", 84.0, 120.0], ["M9", 84.0, 126.0], ["M9", 87.6, 114.0], ["M9", 87.6, 120.0], ["M9", 87.6, 126.0], ["M9", 112.4, 34.0], ["M9", 112.4, 40.0], ["M9", 112.4, 46.0], ["M9", 116.0, 34.0], ["M9", 116.0, 40.0], ["M9", 116.0, 46.0], ["M9", 120.0, 34.0], ["M9", 120.0, 40.0], ["M9", 120.0, 46.0], ["M9", 124.0, 34.0], ["M9", 124.0, 40.0], ["M9", 124.0, 46.0], ["M9", 127.6, 34.0], ["M9", 127.6, 40.0], ["M9", 127.6, 46.0], ["M9", 112.4, 74.0], ["M9", 112.4, 80.0], ["M9", 112.4, 86.0], ["M9", 116.0, 74.0], ["M9", 116.0, 80.0], ["M9", 116.0, 86.0], ["M9", 120.0, 74.0], ["M9", 120.0, 80.0], ["M9", 120.0, 86.0], ["M9", 124.0, 74.0], ["M9", 124.0, 80.0], ["M9", 124.0, 86.0], ["M9", 127.6, 74.0], ["M9", 127.6, 80.0], ["M9", 127.6, 86.0], ["M9", 112.4, 114.0], ["M9", 112.4, 120.0], ["M9", 112.4, 126.0], ["M9", 116.0, 114.0], ["M9", 116.0, 120.0], ["M9", 116.0, 126.0], ["M9", 120.0, 114.0], ["M9", 120.0, 120.0], ["M9", 120.0, 126.0], ["M9", 124.0, 114.0], ["M9", 124.0, 120.0], ["M9", 124.0, 126.0], ["M9", 127.6, 114.0], ["M9", 127.6, 120.0], ["M9", 127.6, 126.0], ["M9", 152.4, 34.0], ["M9", 152.4, 40.0], ["M9", 152.4, 46.0], ["M9", 156.0, 34.0], ["M9", 156.0, 40.0], ["M9", 156.0, 46.0], ["M9", 160.0, 34.0], ["M9", 160.0, 40.0], ["M9", 160.0, 46.0], ["M9", 164.0, 34.0], ["M9", 164.0, 40.0], ["M9", 164.0, 46.0], ["M9", 167.6, 34.0], ["M9", 167.6, 40.0], ["M9", 167.6, 46.0], ["M9", 152.4, 74.0], ["M9", 152.4, 80.0], ["M9", 152.4, 86.0], ["M9", 156.0, 74.0], ["M9", 156.0, 80.0], ["M9", 156.0, 86.0], ["M9", 160.0, 74.0], ["M9", 160.0, 80.0], ["M9", 160.0, 86.0], ["M9", 164.0, 74.0], ["M9", 164.0, 80.0], ["M9", 164.0, 86.0], ["M9", 167.6, 74.0], ["M9", 167.6, 80.0], ["M9", 167.6, 86.0], ["M9", 152.4, 114.0], ["M9", 152.4, 120.0], ["M9", 152.4, 126.0], ["M9", 156.0, 114.0], ["M9", 156.0, 120.0], ["M9", 156.0, 126.0], ["M9", 160.0, 114.0], ["M9", 160.0, 120.0], ["M9", 160.0, 126.0], ["M9", 164.0, 114.0], ["M9", 164.0, 120.0], ["M9", 164.0, 126.0], ["M9", 167.6, 114.0], ["M9", 167.6, 120.0], ["M9", 167.6, 126.0], ["M9", 192.4, 34.0], ["M9", 192.4, 40.0], ["M9", 192.4, 46.0], ["M9", 196.0, 34.0], ["M9", 196.0, 40.0], ["M9", 196.0, 46.0], ["M9", 200.0, 34.0], ["M9", 200.0, 40.0], ["M9", 200.0, 46.0], ["M9", 204.0, 34.0], ["M9", 204.0, 40.0], ["M9", 204.0, 46.0], ["M9", 207.6, 34.0], ["M9", 207.6, 40.0], ["M9", 207.6, 46.0], ["M9", 192.4, 74.0], ["M9", 192.4, 80.0], ["M9", 192.4, 86.0], ["M9", 196.0, 74.0], ["M9", 196.0, 80.0], ["M9", 196.0, 86.0], ["M9", 200.0, 74.0], ["M9", 200.0, 80.0], ["M9", 200.0, 86.0], ["M9", 204.0, 74.0], ["M9", 204.0, 80.0], ["M9", 204.0, 86.0], ["M9", 207.6, 74.0], ["M9", 207.6, 80.0], ["M9", 207.6, 86.0], ["M9", 192.4, 114.0], ["M9", 192.4, 120.0], ["M9", 192.4, 126.0], ["M9", 196.0, 114.0], ["M9", 196.0, 120.0], ["M9", 196.0, 126.0], ["M9", 200.0, 114.0], ["M9", 200.0, 120.0], ["M9", 200.0, 126.0], ["M9", 204.0, 114.0], ["M9", 204.0, 120.0], ["M9", 204.0, 126.0], ["M9", 207.6, 114.0], ["M9", 207.6, 120.0], ["M9", 207.6, 126.0], ["M9", 232.4, 34.0], ["M9", 232.4, 40.0], ["M9", 232.4, 46.0], ["M9", 236.0, 34.0], ["M9", 236.0, 40.0], ["M9", 236.0, 46.0], ["M9", 240.0, 34.0], ["M9", 240.0, 40.0], ["M9", 240.0, 46.0], ["M9", 244.0, 34.0], ["M9", 244.0, 40.0], ["M9", 244.0, 46.0], ["M9", 247.6, 34.0], ["M9", 247.6, 40.0], ["M9", 247.6, 46.0], ["M9", 232.4, 74.0], ["M9", 232.4, 80.0], ["M9", 232.4, 86.0], ["M9", 236.0, 74.0], ["M9", 236.0, 80.0], ["M9", 236.0, 86.0], ["M9", 240.0, 74.0], ["M9", 240.0, 80.0], ["M9", 240.0, 86.0], ["M9", 244.0, 74.0], ["M9", 244.0, 80.0], ["M9", 244.0, 86.0], ["M9", 247.6, 74.0], ["M9", 247.6, 80.0], ["M9", 247.6, 86.0], ["M9", 232.4, 114.0], ["M9", 232.4, 120.0], ["M9", 232.4, 126.0], ["M9", 236.0, 114.0], ["M9", 236.0, 120.0], ["M9", 236.0, 126.0], ["M9", 240.0, 114.0], ["M9", 240.0, 120.0], ["M9", 240.0, 126.0], ["M9", 244.0, 114.0], ["M9", 244.0, 120.0], ["M9", 244.0, 126.0], ["M9", 247.6, 114.0], ["M9", 247.6, 120.0], ["M9", 247.6, 126.0], ["M9", 272.4, 34.0], ["M9", 272.4, 40.0], ["M9", 272.4, 46.0], ["M9", 276.0, 34.0], ["M9", 276.0, 40.0], ["M9", 276.0, 46.0], ["M9", 280.0, 34.0], ["M9", 280.0, 40.0], ["M9", 280.0, 46.0], ["M9", 284.0, 34.0], ["M9", 284.0, 40.0], ["M9", 284.0, 46.0], ["M9", 287.6, 34.0], ["M9", 287.6, 40.0], ["M9", 287.6, 46.0], ["M9", 272.4, 74.0], ["M9", 272.4, 80.0], ["M9", 272.4, 86.0], ["M9", 276.0, 74.0], ["M9", 276.0, 80.0], ["M9", 276.0, 86.0], ["M9", 280.0, 74.0], ["M9", 280.0, 80.0], ["M9", 280.0, 86.0], ["M9", 284.0, 74.0], ["M9", 284.0, 80.0], ["M9", 284.0, 86.0], ["M9", 287.6, 74.0], ["M9", 287.6, 80.0], ["M9", 287.6, 86.0], ["M9", 272.4, 114.0], ["M9", 272.4, 120.0], ["M9", 272.4, 126.0], ["M9", 276.0, 114.0], ["M9", 276.0, 120.0], ["M9", 276.0, 126.0], ["M9", 280.0, 114.0], ["M9", 280.0, 120.0], ["M9", 280.0, 126.0], ["M9", 284.0, 114.0], ["M9", 284.0, 120.0], ["M9", 284.0, 126.0], ["M9", 287.6, 114.0], ["M9", 287.6, 120.0], ["M9", 287.6, 126.0], ["M9", 312.4, 34.0], ["M9", 312.4, 40.0], ["M9", 312.4, 46.0], ["M9", 316.0, 34.0], ["M9", 316.0, 40.0], ["M9", 316.0, 46.0], ["M9", 320.0, 34.0], ["M9", 320.0, 40.0], ["M9", 320.0, 46.0], ["M9", 324.0, 34.0], ["M9", 324.0, 40.0], ["M9", 324.0, 46.0], ["M9", 327.6, 34.0], ["M9", 327.6, 40.0], ["M9", 327.6, 46.0], ["M9", 312.4, 74.0], ["M9", 312.4, 80.0], ["M9", 312.4, 86.0], ["M9", 316.0, 74.0], ["M9", 316.0, 80.0], ["M9", 316.0, 86.0], ["M9", 320.0, 74.0], ["M9", 320.0, 80.0], ["M9", 320.0, 86.0], ["M9", 324.0, 74.0], ["M9", 324.0, 80.0], ["M9", 324.0, 86.0], ["M9", 327.6, 74.0], ["M9", 327.6, 80.0], ["M9", 327.6, 86.0], ["M9", 312.4, 114.0], ["M9", 312.4, 120.0], ["M9", 312.4, 126.0], ["M9", 316.0, 114.0], ["M9", 316.0, 120.0], ["M9", 316.0, 126.0], ["M9", 320.0, 114.0], ["M9", 320.0, 120.0], ["M9", 320.0, 126.0], ["M9", 324.0, 114.0], ["M9", 324.0, 120.0], ["M9", 324.0, 126.0], ["M9", 327.6, 114.0], ["M9", 327.6, 120.0], ["M9", 327.6, 126.0]]

# ECO
# The ECO'd top starts from the signed top layout of release 1.1, which the
# rules of flow/ilkn_rx rebuild. The 25 new flops are new sinks of the
# core_clk tree. The patch's nets are routed with the clock nets held, the
# core_clk trunk among them, and kept off the tracks beside the trunk; they
# and the neighbours that the router had to move may use M6 and M7 as
# before, so the layers kept whole are those of the grid's top straps.
[frozen]
start = "build/ilkn_rx/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["u_top_registers.lanes_lost*", "u_top_registers.align_lost*"]
reason = "the lane-loss ECO adds the LANES_LOST and ALIGN_LOST flops as new sinks of existing core_clk leaves; its routing leaves the grid's M8 and M9 straps and their vias as they were"

# The bounds come from the ECO's placement stage, before sign-off (doc/plan.rst,
# "Lane-loss ECO"): 210 cells of the netlist patch (25 flops, 124 cone cells,
# 61 of the read term) and about 240 buffers and hold cells of the repair of
# the new paths, with room for one routed repair round. No standing cell may
# move. The incremental route lays about 680 nets, the new ones and those
# whose pins changed.
[[goal]]
figure = "cells_added"
max = 520

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 800

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock trees"
