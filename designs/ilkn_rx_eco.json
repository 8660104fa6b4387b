{
 "top": "ilkn_rx",
 "files": [
  "build/eco/lanes_lost/rtl/common/ilkn_pkg.sv",
  "build/eco/lanes_lost/rtl/common/clock_gate.sv",
  "build/eco/lanes_lost/rtl/common/clock_mux.sv",
  "build/eco/lanes_lost/rtl/common/sync_bit.sv",
  "build/eco/lanes_lost/rtl/common/sync_bus.sv",
  "build/eco/lanes_lost/rtl/common/reset_sync.sv",
  "build/eco/lanes_lost/rtl/group/ilkn_lane_reset.sv",
  "build/eco/lanes_lost/rtl/group/ilkn_lane_config.sv",
  "build/eco/lanes_lost/rtl/group/ilkn_gearbox.sv",
  "build/eco/lanes_lost/rtl/group/ilkn_block_lock.sv",
  "build/eco/lanes_lost/rtl/group/ilkn_descrambler.sv",
  "build/eco/lanes_lost/rtl/group/ilkn_frame_lock.sv",
  "build/eco/lanes_lost/rtl/group/ilkn_word_filter.sv",
  "build/eco/lanes_lost/rtl/group/ilkn_event_toggle.sv",
  "build/eco/lanes_lost/rtl/group/ilkn_elastic_buffer.sv",
  "build/eco/lanes_lost/rtl/group/ilkn_lane_egress.sv",
  "build/eco/lanes_lost/rtl/group/ilkn_lane_events.sv",
  "build/eco/lanes_lost/rtl/group/ilkn_error_counter.sv",
  "build/eco/lanes_lost/rtl/group/ilkn_group_registers.sv",
  "build/eco/lanes_lost/rtl/group/ilkn_lane.sv",
  "build/eco/lanes_lost/rtl/group/ilkn_lane_group.sv",
  "build/eco/lanes_lost/rtl/top/deskew_ram.sv",
  "build/eco/lanes_lost/rtl/top/deskew_lane.sv",
  "build/eco/lanes_lost/rtl/top/deskew_pair.sv",
  "build/eco/lanes_lost/rtl/top/lane_aligner.sv",
  "build/eco/lanes_lost/rtl/top/egress_mux.sv",
  "build/eco/lanes_lost/rtl/top/top_registers.sv",
  "build/eco/lanes_lost/rtl/top/register_port.sv",
  "build/eco/lanes_lost/rtl/top/ilkn_rx.sv"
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
  },
  {
   "port": "rx_clk[6]",
   "period_ns": 1.241,
   "target_ns": 1.241
  },
  {
   "port": "rx_clk[7]",
   "period_ns": 1.241,
   "target_ns": 1.241
  },
  {
   "port": "rx_clk[8]",
   "period_ns": 1.241,
   "target_ns": 1.241
  },
  {
   "port": "rx_clk[9]",
   "period_ns": 1.241,
   "target_ns": 1.241
  },
  {
   "port": "rx_clk[10]",
   "period_ns": 1.241,
   "target_ns": 1.241
  },
  {
   "port": "rx_clk[11]",
   "period_ns": 1.241,
   "target_ns": 1.241
  },
  {
   "port": "rx_clk[12]",
   "period_ns": 1.241,
   "target_ns": 1.241
  },
  {
   "port": "rx_clk[13]",
   "period_ns": 1.241,
   "target_ns": 1.241
  },
  {
   "port": "rx_clk[14]",
   "period_ns": 1.241,
   "target_ns": 1.241
  },
  {
   "port": "rx_clk[15]",
   "period_ns": 1.241,
   "target_ns": 1.241
  },
  {
   "port": "rx_clk[16]",
   "period_ns": 1.241,
   "target_ns": 1.241
  },
  {
   "port": "rx_clk[17]",
   "period_ns": 1.241,
   "target_ns": 1.241
  },
  {
   "port": "rx_clk[18]",
   "period_ns": 1.241,
   "target_ns": 1.241
  },
  {
   "port": "rx_clk[19]",
   "period_ns": 1.241,
   "target_ns": 1.241
  },
  {
   "port": "rx_clk[20]",
   "period_ns": 1.241,
   "target_ns": 1.241
  },
  {
   "port": "rx_clk[21]",
   "period_ns": 1.241,
   "target_ns": 1.241
  },
  {
   "port": "rx_clk[22]",
   "period_ns": 1.241,
   "target_ns": 1.241
  },
  {
   "port": "rx_clk[23]",
   "period_ns": 1.241,
   "target_ns": 1.241
  },
  {
   "port": "reg_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rx_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "reg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "ilkn_rx_tb",
  "files": [
   "build/eco/lanes_lost/tb/ilkn_tb_pkg.sv",
   "build/eco/lanes_lost/tb/ilkn_tx_lane.sv",
   "build/eco/lanes_lost/tb/ilkn_rx_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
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
 "macros": [
  "fakeregfile_64x64",
  "ilkn_lane_group"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/ilkn_rx/settings.tcl",
  "sdc": [
   "constraints/ilkn_rx.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_line_rate_pct",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Interlaken Protocol Definition, Revision 1.2"
  ]
 }
}
