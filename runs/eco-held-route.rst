Lane-loss ECO routed on held wiring
===================================

Release 1.2 (27df694) routed the lane-loss patch with the detailed router on
the signed top's database. The router re-laid 4,613 nets against the 800
that the ECO's plan set, among them the core_clk trunk to the partitions,
whose first net went from 39.0 to 41.3 fF and took the core_clk skew to
100.0 ps. Release 1.3 keeps the RTL patch and the netlist patch of release
1.2 and changes the ECO's placement rules, its hold padding and the way it
is routed. Earlier routing attempts were plain incremental routing
(release 1.2 development) and the patch's nets kept to M2 to M5 (release
1.2); this record covers the third, on held wiring.

Method
------

The router moves a regular wire of any net to make way, whatever its wire
type or dont-touch mark, but it never moves special wiring. The route
therefore runs in scratch sessions read from the patched DEF
(flow/ilkn_rx_eco/held_route.tcl, driven by held_route.sh), and only the
regular nets of the result are spliced back into the patched DEF
(scripts/def_splice.py), from which the routed database is read
(load_def.tcl). The DEF carries no global-connection rules, so that step
declares the floorplan's two again for the fill.

- The patch stage removes the wires of the signed nets that lost a pin
  and keeps those of the signed nets that only gained one (tapped inputs,
  the clock leaves of the new flops), which the router completes.
- Held as special wiring, shape for shape: every clock net, every net with
  wire above M5, and the nets of standing paths under 60 ps of setup at SS
  or 15 ps of hold at FF on the signed wires (390 nets).
- Free: the other standing nets, whose wiring lies wholly on M2 to M5.
  They keep their wires and are kept to M2 to M5; the router moves them
  only to make way.
- Freed by rule and counted: a held net with a shape on M1, V1 or M2
  within 45 nm sideways and 36 nm up or down of a pin that the router found
  shut in (the reach grows with each report), or with a shape on the layer
  of a violation that the previous attempt left, within 100 nm of it.
  Clock nets and the close paths' nets are never freed.
- The patch's own nets may use M2 to M7. The scratch design blocks the
  tracks beside the core_trunk nets on M6 and M7 where no held wire runs
  already, three pitches short of each segment's ends (19 stretches in the
  release build; 99 others were held wires already), so that no new wire
  runs next to the trunk there.

Attempts that failed
--------------------

Holding every standing net, with only the patch's nets regular, did not
route. These trials ran on the patch of release 1.2, outside make:

=====================================================  =========================================================
rule                                                   result
=====================================================  =========================================================
all held, patch nets M2-M5                             global route failed: 157 nets had to cross 93 free tracks
                                                       beside SRAMs 3 to 5
all held, no layer adjustment, overflow accepted       216 pins shut in by held wiring
pin rule above, five attempts                          237 nets freed; detailed route stopped at 5,562 violations
also free the smallest nets across overflowed gcells   483 freed; 793 gcells over capacity with no net left to free
the same with the patch's nets on M2-M7                36 freed, 31 gcells left; 691, then 961 nets freed for
                                                       violations without an end in sight
=====================================================  =========================================================

The held wiring leaves gcells beside the SRAM column edges (x near 117,
134 and 164 um, y 93 to 106 um) with no free track, and the detailed
router gives up where a gcell holds more nets than tracks. Letting the nets
that lie wholly on M2 to M5 move gave it room, while the clock nets and
everything above M5 stayed.

Two later runs of the final method showed what else had to be held. With
the close paths' nets free, the aligner's decision path from
cluster_data[1] to the read pointers of pair 5 lost 33 ps (standing setup
-0.5 ps at SS in the flow's report); holding the nets of paths under 60 ps
cured it. With the patch's nets on M2 to M5 alone, the write-data net from
the register port to lanes_lost[18] crossed 200 um round held wiring and
missed setup by 34.7 ps after the threshold swap; the patch's nets now use
M6 and M7 too.

Patch paths of release 1.2
--------------------------

- Setup, +13.8 ps at SS in the flow (+15.3 ps at sign-off), endpoint
  u_top_registers.lanes_lost[13] and [16] /D from u_group_2/lane_enable. It
  was not the read path. The cone cells of each lane's register started at
  the mean of their pins, and the register port's early decode pulled them
  away from the register: the last NOR2 of lanes_lost[16] stood 94 um from
  it, with a slew buffer and 61 ps of wire on the late path. Cells whose
  output reaches one register alone now start beside it (162 cells).
- The same rule places the read term's OR gates beside the read data flops
  they feed. At mean positions they put a long wire on the standing read
  cone, which then missed by 0.9 ps at global route.
- Hold, +5.5 ps at FF in both modes, endpoint
  u_top_registers.lanes_lost[1]/SI from u_register_port.csr_rdata_q[102]:
  the new flop was stitched after a register that its leaf clocks 42 ps
  earlier at FF. Scan inputs under 15 ps at placement now get a delay cell
  (six of them). A first version also padded data inputs, which cost the
  W1C decode path 68 ps of setup, so data inputs are left to hold repair.

Result
------

The release build of commit b0e6709 (flow at 002269d plus the slew swap of
the finish stage) is the one recorded here and in runs/release-1.3.rst.

The held route needed three attempts:

=======  ====================================================  =====================================
attempt  held / free standing nets                             result
=======  ====================================================  =====================================
1        7,396 held, 23,891 free on M2-M5                      9 pins shut in
2        7,363 held; 35 freed for the shut pins                184 violations, mostly on M2 at pins
3        7,283 held; 33 freed for pins, 138 for violations     routed clean, 0 violations
=======  ====================================================  =====================================

The splice gave new wiring to 1,526 nets (sign-off counts 1,525 rerouted):
the 552 nets of the route list (the new ones, 41 signed nets that lost a
pin and 103 that only gained one, whose wiring was completed) and 974
neighbours that the router moved, 153 of the 171 freed held nets and 821
free nets on M2 to M5. Every clock net
and the 390 nets of close standing paths kept their wiring. No routed
round followed: the finish stage swapped three slew buffers to LVT
(load_slew18436, 18477 and 11360, the last a standing buffer whose net
the router had moved), and no setup or hold miss was left.

Trunk and clock
~~~~~~~~~~~~~~~

=======================  ============  ============  ============
net, SPEF at SS          release 1.1   release 1.2   release 1.3
=======================  ============  ============  ============
core_trunk_clk           38.98 fF      41.32 fF      40.04 fF
core_trunk_0_clk         24.85 fF      26.25 fF      24.88 fF
core_trunk_1_clk         18.46 fF      20.71 fF      18.67 fF
=======================  ============  ============  ============

The trunk's wiring is release 1.1's; what it gained is the coupling of new
wires on M6 and M7 near the ends of its segments, which the keep-out leaves
open, and across them. The own clock report gives core_clk insertion and
skew across the top and partitions of 392.4 / 98.1 ps at SS and 229.1 /
73.3 ps at FF (release 1.1: 390.1 / 97.5 and 228.1 / 72.9; release 1.2:
393.5 / 100.0 and 230.2 / 74.6). The target of 97.5 ps at SS is missed by
0.6 ps. The cause is the core_clk tree above the leaves rather than the
trunk: the net of clkbuf_0__08443_ went from 35.1 to 49.4 fF and the next
levels by 2 to 4 fF each, because the patch's nets now run on M6 and M7
beside those held wires, and the keep-out covers only the trunk to the
partitions. Extending it to every clock net on M6 and M7 is the next step;
it was not run for this release.

Timing
~~~~~~

Worst slack of the paths to and from the new flops and the 24 redirected
pins, in ps, from the flow's reports (func mode; shift mode has over 8.3 ns
of setup and the same hold):

=============================  ========  =======  ========  =======
stage                          setup SS  hold SS  setup FF  hold FF
=============================  ========  =======  ========  =======
placement, raw                 -580.1    +46.2    +186.8    -0.8
placement, after repair        +25.3     +48.1    +404.6    +10.5
global route                   +47.4     +48.0    +407.7    +12.0
held route, extracted          +12.1     +40.0    +371.7    +7.3
final                          +9.9      +40.0    +370.4    +7.3
=============================  ========  =======  ========  =======

Worst paths that the patch does not touch (make eco-standing, the flow's
extraction of each layout):

==========  ===========  ===========  ==============================================================
scene       release 1.1  release 1.3  endpoint
==========  ===========  ===========  ==============================================================
setup SS    +32.5        +23.3        g_pair[4].u_lane_a.ctrl_flags[23]/D from write_pointer[2]
hold FF     +8.9         +8.9         u_register_port.write_data_q[2]/D from cfg_wdata[2]
shift, SS   +596.3       +596.3       reset recovery of u_reg_reset_sync
shift, FF   +10.4        +9.3         u_register_port.csr_rdata_q[122]/SI from core_read_data[3]
==========  ===========  ===========  ==============================================================

The setup change of 9.2 ps on the same path is the clock tree above: the
launch leaf comes 18.6 ps later and the capture leaf 14.1 ps later than in
release 1.1, and the data path's nets gained 0.1 to 0.5 fF each from moved
neighbours (5 ps). The shift hold change of 1.1 ps is inside the 2 ps
asked for.

Sign-off
~~~~~~~~

ECO sign-off 3 (b0e6709, release build, runs/eco-signoff-3.txt): 29 checks
passed, goals open on rerouted nets, and record failed because setup had
moved from the figure that release 1.2 recorded (+15.3 to +32.6 ps, over
the 2% of the period that the record allows). The figures were renewed with
``--only slack,placement,power,routing --record`` on the same build and
runs/signoff.csv committed.

- frozen passed on 11 items: ports, pins, pin order, outline, placement,
  the clock tree, and the layers V7, M8, V8 and M9. Figures: 356 cells
  added, none removed, 1 resized (the standing slew buffer above), none
  moved, 1,525 nets rerouted.
- electrical passed after the slew swap; the run before it (same layout
  without the swap) had one pin at 333.8 ps against 320.
- Slack: setup +32.6 / +151.9 / +211.6 ps (SS / TT / FF), hold +30.4 /
  +15.0 / +5.6 ps; shift setup +4,461 ps, shift hold +5.6 ps at FF. The
  worst setup path is the standing one above. The worst hold at FF, in both
  modes, is a standing scan path, g_pair[4].u_lane_b.ctrl_flags[7]/SI from
  g_pair[6].u_ram.write_data_q[29] (release 1.1: +8.3 ps on another path;
  release 1.2: +5.5 ps on the patch's own scan input). Its launch and
  capture leaves hang from different branches of the tree above, whose nets
  gained the coupling described under "Trunk and clock".
- IR drop 1.505% (estimate, SRAMs' typical view), 104.9 mW, mutants 93% and
  control 100%, bench 41 of 41, gate simulation, equivalence, LVS and DRC
  pass.

Own checks on the same layout (make own-checks-eco): floorplan 8 of 8
(utilization 44.7%), four-state pass, scan shift through all 60 chains
(longest 496), flat timing pass (setup +9.9 ps at SS, hold +7.3 ps at FF,
+5.8 ps inside the partitions in shift mode), clock report 38 of 38 at SS
and FF, and the routed top proved equal to the patched RTL.

What failed or was left unchecked
---------------------------------

- The goal of at most 800 rerouted nets is missed with 1,526 (release
  1.2: 4,613). Each of the 356 new cells lands in a gap of a dense row, and
  the router must move neighbours to reach its pins: of the moved nets, 86%
  lie within 0.5 um of a new cell. This is the third attempt, and the miss
  stays in signoff/pending.
- core_clk skew 98.1 ps at SS against the target of 97.5 ps (above).
- The M6 and M7 layers are not frozen: the freed neighbours and the
  patch's nets use them. [frozen] keeps M8, M9 and their vias, where the
  grid's top straps are.
- Standing setup at SS is 9.2 ps below release 1.1 on the same path, for
  the clock tree's reason above.
- The held-route trials of the failed rules ran outside make on release
  1.2's patch and are not rebuilt by it.
