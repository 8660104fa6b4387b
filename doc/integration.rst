Integration notes
=================

These notes are for the chip team that places ``ilkn_rx`` as one of the two
receive ports of the interface chip. Ports and registers are in the
interface note, and the plan gives the floorplan and clocking.

Hand-off views
--------------

``make signoff`` builds every view from a clean checkout. The files are:

===========================================  ==========================================
file                                         content
===========================================  ==========================================
build/ilkn_rx/layout/final.gds               top GDS with the four partitions merged
build/ilkn_rx/layout/final.v                 top netlist (partitions as instances)
build/ilkn_lane_group/layout/final.v         partition netlist
build/ilkn_lane_group/views/*.lef            partition abstract
build/ilkn_lane_group/views/*_{SS,TT,FF}.lib partition timing models, one corner each (below)
constraints/ilkn_rx.{func,shift}.sdc         top constraints by mode
build/signoff/*/parasitics/*.spef            extracted parasitics, per corner
===========================================  ==========================================

Each partition timing model is the functional-mode model of its corner,
with the arcs of the twelve scan outputs taken from a shift-mode model of the
same corner (scripts/merge_scan_views.py). The scan outputs are 0 in
functional mode, so the chip's functional constraints should hold them at 0,
as constraints/ilkn_rx.func.sdc does; the functional and shift-mode models
alone lie beside it in views/func/ and views/shift/.

The SRAMs are fakeregfile_64x64 of the ASAP7 platform. Their view has a
typical corner only, so every figure that rests on it is an estimate, and
their GDS is empty.

Placement
---------

- The SerDes pins are on the south edge of the block, on M3, lane L under
  its own column. Each data and lock pin meets one buffer in a band of 12
  rows (3.24 um) between the die edge and the partitions, and each rx_clk
  pin a wire of the same length to its partition.
- The egress bus leaves on the north edge on M7, in two groups between the
  SRAM clusters, and core_clk enters at the centre of the north edge.
- The register port, the resets and the scan ports are on the west edge.
- Signals route up to M7. M8 and M9 carry the supply mesh, which expects
  VDD and VSS bumps each on a 40 um grid, offset by half a pitch, with the
  first VDD bump 20 um from the die's south-west corner in x and y. The
  bump pads are not in the block's GDS; each lands on the five M9 straps of
  its net under it.

Clocks and resets
-----------------

- core_clk reaches the partitions' pins and the top's registers through a
  balanced trunk, about 350 ps from the pin at SS. rx_clk[L] trees are local
  to each lane and start at the pin.
- serdes_data is captured 805 ps max and 120 ps min after rx_clk at the
  pin, and serdes_lock and serdes_relock leave 805 ps before the next edge.
- The three resets are asynchronous and active low, with the minimum lengths
  of the interface note.

Bit order
---------

The SerDes owner must confirm which bit of a lane's word is received first.
CONTROL.BIT_ORDER in each partition selects bit 31 first (reset value) or bit
0 first, so either can be served without a change of the layout.

Test
----

Full scan, 60 chains of at most 500 flops: chains 0 to 11 in the top, chain
12 + 12g + c is chain c of partition g. In test mode scan_clk drives every
clock. SDFH flops have only an inverted output, so data inverts along a
chain; the chain lists the flow writes (build/*/layout/scan_chains.txt) give
the inversion of each flop.
