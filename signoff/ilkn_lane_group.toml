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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane.u_block_lock.locked", "g_lane[*].u_lane.u_elastic_buffer.read_gray", "g_lane[*].u_lane.u_elastic_buffer.write_gray", "g_lane[*].u_lane.u_event_toggle.toggles", "g_lane[*].u_lane.u_frame_lock.frame_locked", "g_lane[*].u_lane.u_reset.rx_reset", "u_registers.bit_order", "u_registers.lane_enable", "u_registers.mf_length_toggle"]
reason = "lock states, event toggles, the lane reset and static settings are single bits; the elastic buffer pointers are Gray-coded"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["g_lane[*].u_lane.u_reset.u_reset_sync.stage"]
modes = ["func"]
reason = "an outside reset, asserted at once and released through each lane's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rx_rst_n"]
modes = ["shift"]
reason = "test mode holds every reset synchronizer output inactive, so the raw reset reaches no flop in shift"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane.u_elastic_buffer.storage"]
to = ["g_lane[*].u_lane.u_egress.lane_ctrl", "g_lane[*].u_lane.u_egress.lane_data", "g_lane[*].u_lane.u_egress.lane_sync"]
reason = "elastic buffer entries, read only at a slot that the synchronized Gray write pointer shows written"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane.u_word_filter.diag_status"]
to = ["g_lane[*].u_lane.u_events.diag_status"]
reason = "held in rx_clk and taken in core_clk on the synchronized toggle of the diagnostic event"

[[crossing]]
scheme = "qualified"
from = ["u_registers.mf_length"]
to = ["g_lane[*].u_lane.u_config.frame_length"]
reason = "held in core_clk and taken in each lane's rx_clk on the synchronized toggle that follows every accepted write, and in every rx_clk cycle of rx reset, where a value caught while it changes is taken again in the next cycle and a write that meets the end of reset still arrives as a toggle after it"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock trees"

[[allow]]
what = "constant_output"
names = ["csr_rdata[22]", "csr_rdata[23]", "csr_rdata[24]", "csr_rdata[25]", "csr_rdata[26]", "csr_rdata[27]", "csr_rdata[28]", "csr_rdata[29]", "csr_rdata[30]", "csr_rdata[31]"]
reason = "the widest partition register has 22 bits, so the upper read data bits are always 0"
