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
from = ["core_rst_n", "reg_rst_n", "rx_rst_n"]
modes = ["shift"]
reason = "test mode holds every reset synchronizer output inactive, so no raw reset reaches a flop in shift"
