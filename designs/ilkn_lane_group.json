{
 "top": "ilkn_lane_group",
 "files": [
  "rtl/common/ilkn_pkg.sv",
  "rtl/common/clock_gate.sv",
  "rtl/common/clock_mux.sv",
  "rtl/common/sync_bit.sv",
  "rtl/common/sync_bus.sv",
  "rtl/common/reset_sync.sv",
  "rtl/group/ilkn_lane_reset.sv",
  "rtl/group/ilkn_lane_config.sv",
  "rtl/group/ilkn_gearbox.sv",
  "rtl/group/ilkn_block_lock.sv",
  "rtl/group/ilkn_descrambler.sv",
  "rtl/group/ilkn_frame_lock.sv",
  "rtl/group/ilkn_word_filter.sv",
  "rtl/group/ilkn_event_toggle.sv",
  "rtl/group/ilkn_elastic_buffer.sv",
  "rtl/group/ilkn_lane_egress.sv",
  "rtl/group/ilkn_lane_events.sv",
  "rtl/group/ilkn_error_counter.sv",
  "rtl/group/ilkn_group_registers.sv",
  "rtl/group/ilkn_lane.sv",
  "rtl/group/ilkn_lane_group.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.8333,
   "target_ns": 0.8333
  },
  {
   "port": "rx_clk[0]",
   "period_ns": 1.241,
   "target_ns": 1.241
  },
  {
   "port": "rx_clk[1]",
   "period_ns": 1.241,
   "target_ns": 1.241
  },
  {
   "port": "rx_clk[2]",
   "period_ns": 1.241,
   "target_ns": 1.241
  },
  {
   "port": "rx_clk[3]",
   "period_ns": 1.241,
   "target_ns": 1.241
  },
  {
   "port": "rx_clk[4]",
   "period_ns": 1.241,
   "target_ns": 1.241
  },
  {
   "port": "rx_clk[5]",
   "period_ns": 1.241,
   "target_ns": 1.241
  }
 ],
 "reset": {
  "port": "core_reset",
  "active": "high",
  "sync": true
 },
 "more_resets": [
  {
   "port": "rx_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "ilkn_rx_tb",
  "files": [
   "rtl/common/ilkn_pkg.sv",
   "rtl/common/clock_gate.sv",
   "rtl/common/clock_mux.sv",
   "rtl/common/sync_bit.sv",
   "rtl/common/sync_bus.sv",
   "rtl/common/reset_sync.sv",
   "rtl/top/deskew_ram.sv",
   "rtl/top/deskew_lane.sv",
   "rtl/top/deskew_pair.sv",
   "rtl/top/lane_aligner.sv",
   "rtl/top/egress_mux.sv",
   "rtl/top/top_registers.sv",
   "rtl/top/register_port.sv",
   "rtl/top/ilkn_rx.sv",
   "views/fakeregfile_64x64.sv",
   "tb/ilkn_tb_pkg.sv",
   "tb/ilkn_tx_lane.sv",
   "tb/ilkn_rx_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_group_0",
  "plusargs": [
   "+test=workload_plus100",
   "+test=workload_minus100",
   "+test=resets",
   "+test=reset_sweep",
   "+test=errors",
   "+test=registers",
   "+test=review",
   "+test=bit_order",
   "+test=lock_losses",
   "+test=mf_length",
   "+test=overflow",
   "+test=test_mode"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/framing.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/ilkn_lane_group/settings.tcl",
  "sdc": [
   "constraints/ilkn_lane_group.func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": [
   "Interlaken Protocol Definition, Revision 1.2"
  ]
 }
}