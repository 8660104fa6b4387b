Top sign-off 1
==============

The first whole sign-off run of ``ilkn_rx`` (f73dab6) read the routed top
with the partitions as hardened blocks (their run 5 passes). Summary lines
are in top-signoff-1.txt::

  PASS  slack        42 of 42 items passed
  PASS  ir           2 of 2 items passed
  FAIL  sdc          47 of 48 items passed
        fail input_delay/shift: rx_rst_n: [-0.3841, 2.616] ns against the mean clock arrival at SS
  FAIL  drc          ... M6.W.2 (1641), M9.W.5 (53), V7.M7.EN.1 (300)
  SIGNOFF FAIL ilkn_rx (not signed off): 23 passed; failed: sdc; open: drc, parasitics, electrical, constrained

IR drop
-------

An earlier run fed the grid from its M8 block pins at the die's side edges
and read 6.5% on VDD and 7.2% on VSS. The bump pads on M9 are now the
sources (53 pads, nine points each), as the plan assumes, and the drop is
1.199%, against 2.0%. It rests on the SRAMs' typical view, so it is an
estimate.

Shift budget of rx_rst_n
------------------------

The tester's 3 ns was written against scan_clk at the pin. Sign-off counts
it from the mean clock arrival at the registers (384 ps at SS), so it read
2.6 ns. The budget now uses the mean arrival (4e7e7ab), and a following run
of the constraint checks passes sdc and exceptions (top-sdc-check.txt).

Scan outputs and csr read bits
------------------------------

Before this run, the top's flow with the real partition views failed its
placement check on 88 unconstrained endpoints (csr_rdata[31:22] and the
partitions' scan_out) and, once the views were written with test_mode free,
timed the scan outputs as an rx_clk to core_clk path at -388.8 ps. The top
now ignores the tied-off read bits and holds the partitions' scan outputs at
0 in functional mode, as test_mode does (e43159c); core_clk then met at
+30.0 ps.

Open
----

- DRC on the top grid: M6 landings across the layer, M9 straps of 4.8 um
  over the 2 um limit, V7 enclosure. The grid needs redrawing.
- Three items that the checks cannot judge on abutted SerDes nets or a
  hardened block's single functional view, listed with "tool:".
