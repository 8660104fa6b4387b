Partition hold cells
====================

The plan budgets one delay cell per SerDes input bit, 192 a partition. The
routed ``ilkn_lane_group`` of the present commit held 755 delay cells
(HB1xp67 to HB4xp67), and an earlier layout's run log counted 1,085. We
traced every delay cell in ``final.odb`` through its chain to the pin that
it pads and sorted the pins by the path that ends there.

Cause
-----

- Global route repair. 438 of the 755 cells came from the hold repair at
  global route, where only two ends were under the 8 ps margin and none
  missed. With a margin of zero or more the repair also pads ends that meet
  it narrowly: 141 output ports, a second cell on 123 SerDes
  inputs, and most of the gearbox and scan cells. A trial at margin 0 still
  added 432 cells, and one at -0.1 ps added none.
- SerDes inputs. Each input register is clocked through a chain of its own
  off the lane's clock mux. The tree builder moves the mux to the middle of
  the column, so the chain runs about 50 um back to the pins and lands the
  registers at 128 to 147 ps at SS (routed). The input path is the port wire
  alone (2 ps), so 120 + path > 1.05 x insertion + hold + 8 ps needs the
  clock before about 100 ps at SS. With the plan's port buffer in the path
  (37.7 ps for a BUFx4 at SS) it would need about 130 ps at the stage
  estimate, which runs 8 to 10 ps late at the port registers. FF meets hold
  without padding (+10.0 ps before repair).
- Gearbox. The same chain leads the lane's mean by 30 to 45 ps, and the
  gearbox history registers that the input registers feed through one gate
  (the bit-order select) stayed on the lane tree. 46 of those ends and 8
  scan hops, 7 of them out of an input register, were padded at the tree.
- Core ports. The core inputs (csr_*, core_reset) and scan_in ports have a
  minimum input delay of 0 ps against the core_clk mean arrival. Derates,
  uncertainty and hold alone then need about 48 ps of path at SS, and each
  port takes one cell, which also serves as its port buffer. This follows
  from the budget and stays.
- Between trees. In shift mode the lane trees see scan_clk through the lane
  taps and their muxes, and land 10 to 40 ps after the core tree. The read
  pointer synchronizers' first stages are padded against the core side.
  The scan chains were already ordered tree by tree, with one lockup latch
  in each chain where it passes from the core tree to a lane tree (12).

Fix
---

- The global route repair uses a hold margin of -0.1 ps and mends only the
  ends that miss. The tree stage keeps its 8 ps margin.
- The early chain of each lane also carries the registers that its input
  and lock registers feed through one cell at most on the ungated tree:
  the 66 gearbox history registers, 100 registers a lane. The chain ends in
  one BUFx12f for each cluster of 32, and its head is a BUFx12f too. The
  common scan script finds these registers (``early_registers``) and the
  partition names their ports in its settings.
- The stitch closes each chain with its early registers, so every hop into
  them comes from a later register of the same tree. The top sets no early
  ports and stitches as before (12 chains, longest 491, one lockup latch,
  checked on its floorplan database).
- The SerDes inputs keep one delay cell each, the plan's budget. We tried a
  mux held at the pins (the whole lane tree came out about 30 ps later), mux and
  gate held at the middle of the column (25 ps later), a stronger chain with
  the port buffer ahead of the repair (lanes 0 to 3 at -7 to +1 ps at the
  stage estimate, lanes 4 and 5 at -17 ps, so the repair still padded all 192 inputs next to 192 new port buffers), and the input
  registers left on the lane tree (two cells a bit, 384).

Changed lines in ``flow/ilkn_lane_group/settings.tcl``: ``port_clock_buffers``
(BUFx4f at the head became BUFx12f) and the new ``scan_early_ports``.

Hold cells by group
-------------------

Counted on ``final.odb`` of each run. The middle column is the global route
margin alone.

=========  ===================================  ======  ==============  =====
group      paths padded                         before  route margin    after
=========  ===================================  ======  ==============  =====
SerDes     serdes_data to input registers       315     192             192
scan       scan_in ports                        18      12              12
scan       hops within a tree                   45      8               0
trees      core_clk to rx_clk, shift mode       44      15              18
trees      rx_clk to core_clk, shift mode       6       1               0
other      core input ports                     49      42              43
other      input registers to gearbox           136     46              0
other      lane and register outputs            142     1               0
total                                           755     317             265
=========  ===================================  ======  ==============  =====

Hold slack before repair, from the tree stage replayed on ``3_place.odb`` up
to its repair, worst over SS and FF in both modes, ends under 8 ps:

=======================  ==========================  ==========================
group                    before                      after
=======================  ==========================  ==========================
SerDes inputs            192 ends, -59.2 ps (SS)     192 ends, -54.9 ps (SS)
SerDes inputs at FF      +11.9 ps                    +10.0 ps
core input ports         42 ends, -48.2 ps (SS)      43 ends, -47.2 ps (SS)
scan_in ports            12 ends, -51.5 ps (SS)      12 ends, -49.1 ps (SS)
core to rx, shift        11 ends, -10.9 ps (FF)      15 ends, -4.9 ps (FF)
scan hops from inputs    7 ends, -7.8 ps (FF)        none
inputs to gearbox        23 ends, +1.9 ps (FF)       none
=======================  ==========================  ==========================

Slack in the flow's final reports (``6_final``, worst over modes):

===================  =========  =========
figure               before     after
===================  =========  =========
setup SS, core_clk   +43.7 ps   +48.2 ps
setup SS, rx_clk     +74.3 ps   +91.0 ps
setup SS, shift      +147.0 ps  +133.2 ps
hold SS              +30.6 ps   +30.7 ps
hold FF, core_clk    +9.0 ps    +8.4 ps
hold FF, rx_clk      +10.4 ps   +9.7 ps
utilization          57.5%      57.2%
===================  =========  =========

After the change the SerDes inputs hold +30.7 ps at SS and +50.0 ps at FF,
and the port registers sit at most 43.0 ps from their lane's mean at SS
(limit 62.05 ps) and 22.0 ps at FF.

rx_clk_4
--------

In the present layout lanes 4 and 5 have mean clock arrivals of 185.8 and
184.3 ps at SS, against 162.7 to 169.6 ps in the other lanes. In both the
tree builder put a lone BUFx12f on the clock mux output and hung the clock
gate and the ungated tree behind it. The gate sees the clock at 82 ps
instead of 62 to 67 ps, and the builder then balances the ungated branch
to the gated one, so the whole lane is one stage later. The lane that does
this changes from run to run: lane 4 alone in an earlier sign-off report,
lanes 2 and 4 after this change (177.9 and 181.9 ps). Taking the buffer out
after the tree gained only 4 ps, because the ungated branch stays deep and
the mux drives more, and holding the mux and gate in place made every lane
later. It is left open, and the port chain's lead rule keeps the port
registers of the late lanes within the sign-off limit.

Worst setup paths at SS
-----------------------

The partition is timed on the ``final.odb`` and ``final.spef`` of this change,
the top on its present ``final.odb`` and ``final.spef`` with the partition
views it was built with. Async reset recovery paths and the rx_rst_n bound
are left out.

Partition:

===========  ====================================  =======================================  =========  ========================================
clock        start                                 end                                      slack      limit
===========  ====================================  =======================================  =========  ========================================
core_clk     core_reset                            lane 1 u_events.diag_status[1]           +48.2 ps   port budget (300 ps outside), reset fan-out of 9 cells
core_clk     core_reset                            lane 1 u_events.diag_status[0]           +48.8 ps   same
core_clk     core_reset                            lane 5 counter 4 count[9]                +54.0 ps   same, 10 cells
rx_clk_2     lane 2 lock_output_n                  serdes_lock[2]                           +91.0 ps   port budget (805 ps output delay)
rx_clk_2     lane 2 relock_output_n                serdes_relock[2]                         +92.3 ps   port budget
rx_clk_4     lane 4 lock_output_n                  serdes_lock[4]                           +92.3 ps   port budget
rx_clk_0     lane 0 frame_lock.word_is_one         lane 0 word_filter.crc[27]               +199.9 ps  logic depth (9 cells, three full adders)
scan_clk     lane 2 counter 4 count[1]             scan_lockup_7_135                        +4553.9    half a shift cycle into a lockup latch
scan_clk     lane 1 counter 2 count[5]             scan_lockup_3_150                        +4558.7    same
scan_clk     lane 0 counter 0 count[5]             scan_lockup_0_76                         +4566.1    same
===========  ====================================  =======================================  =========  ========================================

The worst internal rx_clk path is listed for reference, since the three
worst of every lane are its lock and relock outputs.

Top, through the partition timing models, on the 2.08:1 top of that time
(the top at 2.5:1 is listed in runs/top-worst-paths.rst):

===========  ====================================  =======================================  =========  ========================================
clock        start                                 end                                      slack      limit
===========  ====================================  =======================================  =========  ========================================
core_clk     u_group_0 lane_enable[0]              u_aligner.armed                          +38.3 ps   wire (7 repeaters, 210 ps) and the decision AND tree; 421 ps model clock to output
core_clk     u_group_0 lane_enable[0]              u_aligner.quiet[0]                       +39.4 ps   same
core_clk     pair 9 lane b write_pointer[4]        pair 9 u_ram.write_data_q[37]            +42.2 ps   logic depth, then wire to the SRAM column (8 repeaters)
reg_clk      u_register_port.cfg_rdata[29]         cfg_rdata[29]                            +2013.1    port budget
reg_clk      u_register_port.cfg_ack               cfg_ack                                  +2013.6    port budget
reg_clk      u_register_port.cfg_rdata[7]          cfg_rdata[7]                             +2014.4    port budget
rx_clk_12    u_group_2 serdes_lock[0]              serdes_lock[12]                          +35.2 ps   port budget (308 ps model clock to output, 46 ps band buffer)
rx_clk_0     u_group_0 serdes_lock[0]              serdes_lock[0]                           +35.3 ps   port budget
rx_clk_18    u_group_3 serdes_lock[0]              serdes_lock[18]                          +35.3 ps   port budget
scan_clk     scan_lockup_0_407                     u_register_port.write_data_q[23] SI      +4445.0    half a shift cycle out of a lockup latch
scan_clk     pair 2 lane a staged_data[16]         scan_lockup_0_407                        +4581.1    half a shift cycle into a lockup latch
scan_clk     u_group_3 scan_out                    scan_out[58]                             +5512.9    port budget (3 ns outside)
===========  ====================================  =======================================  =========  ========================================

The worst SRAM read path (pair 7 SRAM to u_egress.egress_data[237]) has
+167.9 ps, an estimate on the SRAM's typical-only view. With views written
from the changed partition, the present top times at +42.2 ps on core_clk
and +55.3 ps on rx_clk at SS, +8.8 ps of hold at FF as before, and at least
+47.8 ps of shift hold at its scan outputs.

Runs and checks
---------------

``make final-group THREADS=4`` ran for each step, and the figures above are
from its final reports and from timing sessions on the databases named.
The partition's scan shift (12 of 12 chains) and floorplan check (8 of 8)
pass on the changed layout. Not run: sign-off, the partition's views in
place, the top flow, and flat timing across both levels.
