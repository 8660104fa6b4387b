Lane-loss ECO on the signed top
===============================

Release 1.2 adds LANES_LOST (0x007) and ALIGN_LOST (ALIGN_STATUS bit 1) to
the top register block (Interface note, "Lane-loss record (ECO)"; plan,
"Lane-loss ECO (release 1.2)"). The change was specified, reviewed (design
review E1 to E9) and then made as an ECO on release 1.1's signed top
(cde262c), which make still rebuilds unchanged. Only the top changed.

Patch netlist
-------------

The RTL patch (eco/lanes_lost/rtl.patch) was applied to a copy of the frozen
sources and synthesized with the top's script (21,354 cells against
21,276). scripts/eco_patch.py took the fan-in cones of the 25 new registers
from that netlist, cut at flops, partition and SRAM pins and ports: 124
cells, with 146 nets of the signed layout tapped. The read path was written
by hand (flow/ilkn_rx_eco/read_term.tcl): each of the 24 read data flops
keeps its cone and gains an OR with one term, 61 cells in all. The
resynthesized read mux would have replaced the whole cone of those flops,
the four partitions' read data included, and removed the cells it left
without a load.

The first equivalence run found the 24 read data flops different from the
patched RTL. The flops hold through a core reset, and the hand term did not;
it is now held off by core_reset. Sign-off's equiv and rtl checks and the
routed top's own proof then passed.

Placement, clocks and scan
--------------------------

The new flops start beside the registers they watch (LANES_UP bit L,
egress_aligned), and every standing cell is locked. Clock leaves were the
part that took three tries:

===============================================  ==============  ==================  =============
leaf rule                                        farthest leaf   clock slew (TT)     core_clk skew
===============================================  ==============  ==================  =============
release 1.1, no ECO                              n/a             within 60 ps        97.5 ps
nearest with room, arrival in the middle band    108.6 um        139 ps, 12 pins     110.3 ps
within 25 um, arrival within 20 ps of anchor     24.0 um         within 60 ps        101.2 ps
the same, patch nets on M2 to M5                 24.0 um         within 60 ps        100.0 ps
===============================================  ==============  ==================  =============

Skew is the own clock report's, across the top and partitions at SS. Its
ends are an SRAM clock pin and the latest partition register, neither of
them an ECO sink. The ECO moved the late end: the trunk to the partitions
runs on M6 and M7 along the row where the new cells sit, and the wires laid
beside it raised the capacitance of its first net from 39.0 to 42.5 fF and
the partition pins' clock by 4 ps. Keeping the patch's nets on M2 to M5
(41.3 fF) took 1.2 ps back.
A fourth try laid the trunk again under the tree's double-spacing rule; it
took a longer way and made the partition pins 22 ps later, so it was
dropped. The skew now stands at the limit.

The 25 flops went into top chains 1 to 8, between two core_clk flops joined
directly. Chain lengths after the ECO: 491 491 496 492 493 492 496 493 493
490 490 490 (limit 500), and the scan-shift simulation passes all 60 chains
with the chain list the stage wrote.

Timing through the patch
------------------------

Worst slack of the paths to and from the new flops and the 24 redirected
pins, in ps, func mode (shift mode has over 8.8 ns of setup and the same
hold). "raw" is the patch as synthesis sized it, before repair.

=================================  ===========  ==========  ===========  ==========
stage                              setup SS     hold SS     setup FF     hold FF
=================================  ===========  ==========  ===========  ==========
placement, raw                     -737.5       +45.4       +55.5        -0.7
placement, after repair            +2.8         +45.4       +374.2       +9.5
global route (patch nets M2-M5)    -60.5        +44.6       +286.2       +9.1
detailed route, extracted          -35.1        +36.4       +343.5       +6.8
final                              +13.8        +37.1       +340.7       +6.8
=================================  ===========  ==========  ===========  ==========

Repair at placement resized new cells and added 165 buffers and hold cells,
with every standing cell dont-touch. Global route read the M2-to-M5 nets
pessimistically. On extracted wires the misses were the read paths: the OR
term sits on the existing LANES_UP and LANES_ENABLED read paths, which had
about 20 ps to spare. 12 gates on them, standing gates included, became
LVT cells of the same footprint, which moves no cell and no wire, and one
routed round repaired the two ends left on new cells.

Whole design after the ECO, from the flow's own extraction: core_clk setup
+13.8 ps at SS (release 1.1: +32.5 in the same report), hold +6.8 ps at FF
(+10.3). Flat timing with the partitions: setup +9.3 ps at SS, hold +6.8 ps
at FF in func and +4.0 ps inside the partitions in shift mode.

Sign-off of the ECO'd top
-------------------------

Two trial runs came first, on development layouts. Trial 1 (the first
leaf rule) failed equiv and rtl on the 24 read data flops (the term
without the core reset, above), the clock slew limit on 12 pins of the far
leaves, and frozen, whose except list named fillers that no change
touched; the name was taken out. Trial 2 (leaves in reach) passed frozen,
equiv and rtl; its bench failures were the locked bench's checks of
ALIGN_STATUS, which the ECO's bench patch changes.


ECO sign-off 1 (24d6d35, signoff/ilkn_rx_eco.toml, recorded): 28 checks
passed, gatesim and goals failed.

- frozen passed on 7 items: ports, pins, pin order, outline, placement and
  the clock tree are those of release 1.1's signed top, with the 25 new
  flops as the tree's only new sinks. Its figures: 375 cells added, none
  removed, 11 resized (LVT swaps and sizes on the read paths), none moved,
  4,613 nets rerouted.
- goals: cells added 375 (at most 520) and cells moved 0 (at most 0) met;
  nets rerouted 4,613 against at most 800 missed. The plan counted the
  588 nets whose pins changed, but the detailed router also lays again the
  neighbours of those nets where it mends spacing. The goal stays as it was
  set and the miss stands in signoff/pending.
- gatesim failed on the final netlist's register run: after the random scan
  shift of E4 the register port's flops hold any value until the resets,
  and the bench's handshake monitor judged cfg_ack in between. The RTL has
  no chains, so the RTL runs could not show it. The bench now leaves the
  handshake unjudged from that shift until the resets end.
- equiv and rtl passed against the resynthesized netlist and the patched
  RTL; the routed top's own equivalence proof (make equiv-eco) passed too.
- Figures: setup +15.3 / +151.9 / +211.6 ps (SS / TT / FF), hold +30.3 /
  +15.2 / +5.5 ps, shift hold +5.5 ps at FF, IR drop 1.505% (estimate, SRAM
  typical view), 104.9 mW, cell area 4,215.7 um2, mutants 93% and control
  100%.

The release build of 27df694 (ECO sign-off 2, runs/eco-signoff-2.txt)
repeated every figure above with the corrected bench: SIGNOFF OPEN, 30
checks passed, goals open on nets rerouted (runs/release-1.2.rst).

Own checks on the ECO'd top (make own-checks-eco, same layout): floorplan
8/8 (utilization 44.7%), four-state pass, scan shift 60 of 60 chains, flat
timing pass (setup +9.3 ps at SS, hold +6.8 ps at FF, +4.0 ps inside the
partitions in shift), clock report 38/38 at SS and FF (core_clk skew 100.0
ps at SS, 74.6 ps at FF), equivalence of the routed top proved.

Failed or left unchecked
------------------------

- The first clock-leaf rule broke the clock slew limit and the skew cap, and
  the trunk respacing made the skew worse; both are described above.
- The locked bench fails five runs on the patched RTL, because ALIGN_STATUS
  bit 1 now sets when egress_aligned falls. The ECO's bench changes those
  checks; the locked bench keeps running on the frozen design.
- The bench allows twelve runs, so the register run takes the three
  lane-loss tests after its own, and the ECO's bench runs take longer than
  the 40 s that the sign-off command suggests for gate simulation and
  mutants.
- E4 (test mode, then all three resets) is checked at RTL, where the chains
  are not stitched, so the shift scrambles no flop there; the scan-shift
  simulation of the routed netlist covers the chains.
