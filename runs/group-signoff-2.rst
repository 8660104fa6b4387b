Partition sign-off 2: shift hold on a scan input
================================================

The second whole sign-off of ``ilkn_lane_group`` (routed database of
32fd1cb) passed placement, routing, DRC, LVS, grid, equivalence and
functional timing at every corner, and failed shift-mode hold on one path::

  slack  shift/SS  hold  -26.9 ps  scan_in[9] -> g_lane[4].u_lane.u_elastic_buffer.storage[0][29]/SI
  slack  shift/TT  hold  -27.1 ps
  slack  shift/FF  hold  -24.7 ps

Cause
-----

The chain started on an rx_clk flop. In shift mode that flop is clocked
through the lane's clock mux from the core_clk pin, about 200 ps after the
pin, so the input needs about 60 ps more delay at SS than it had. In
functional mode the same input is a core_clk to rx_clk crossing, bounded at
600 ps from its 300 ps input budget, and the repair could not add the
padding without breaking that bound (28 ps of setup slack left).

Fix
---

The stitch now orders every chain with its core_clk flops first (flow
common scan script, setting ``scan_start_clock``). A chain's scan input then
needs padding only against the core tree, and that path has the whole
core_clk cycle in functional mode. A first try that cut chains early to start
on a core flop failed: the twelve chains hold 5,896 flops against a limit of
6,000, and the shortened chains pushed the last one to 505 flops.

======================  ==============  ==============
figure                  sign-off 2      sign-off 3
======================  ==============  ==============
shift hold, SS          -26.9 ps        +25.2 ps
shift hold, FF          -24.7 ps        +4.0 ps
func setup, SS          +13.9 ps        +74.1 ps
func hold, FF           +12.0 ps        +4.1 ps
chain lengths           477 to 498      491 to 492
======================  ==============  ==============

Left open after sign-off 3: gate-level simulation (the RTL assertions fired
at the first clock edge from random starts, fixed in dc69db4), mutants (24 of
30 caught, 26 needed) and the record of figures.
