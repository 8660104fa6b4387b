Integration notes
=================

``ilkn_rx`` is the receive side of a 24-lane Interlaken port, placed as a
hard block in the interface chip. It takes 24 SerDes lanes of 32 bits on its
south edge and sends the aligned stream north on a 512-bit egress bus in
core_clk. Inside it, four hardened partitions ``ilkn_lane_group``
(u_group_0 to u_group_3, west to east, six lanes each) sit along the south
edge, and the top's deskew SRAMs and logic fill the strip above them. These
notes give what the chip team needs to place, time and power the block
without its RTL. Port meanings and registers are in the Interface note.

Every layout figure below (outline, pin positions, clock trees, IR drop,
slack) is from the layouts of release 3.0, judged by the partition's
sign-off run 17 ("group 17") and the top's sign-off run 15 ("top 15") of
its ``make signoff``, and from the clock report and flat timing on them.
The partition's layout is the same as release 2.0's. runs/runs.rst lists
both runs with their commits.

Outline and pins
----------------

In top 15 the die is 342.792 x 136.89 um (2.5:1) and each partition 85.536
x 90.72 um, 3.24 um above the south edge. u_group_0 (x = 0) and u_group_3
(x = 257.232 um) are placed upright (N), u_group_1 (x = 85.848 um) and
u_group_2 (x = 171.384 um) mirrored (FN), so that their lanes for the middle SRAM
cluster lie next to it. A mirrored partition keeps its pin edges, but the
order of its six lane columns reverses: from west to east the lanes run 0
to 5, 11 to 6, 17 to 12 and 18 to 23.

================  ==================================================  =====  ======  ==============================
interface         ports                                               edge   layers  position in top 15 
================  ==================================================  =====  ======  ==============================
SerDes lane L     rx_clk[L], serdes_data[32L+31:32L],                 south  M3      under lane L's own column,
                  serdes_lock[L], serdes_relock[L]                                    x 3.2 to 339.0 um over all lanes
core clock        core_clk                                            north  M7      x 171.4 um, the centre
egress            egress_valid, egress_aligned, egress_data[511:0],   north  M7      x 123.7 to 213.5 um, slots 0-3
                  egress_ctrl[7:0], egress_mask[7:0]                                  west of the centre, 4-7 east
register port     reg_clk, reg_rst_n, cfg_req, cfg_write,             west   M4, M6  y 101.1 to 108.1 um
                  cfg_addr[11:0], cfg_wdata[31:0], cfg_ack,
                  cfg_rdata[31:0]
resets            core_rst_n, rx_rst_n                                west   M6      y 107.0 and 95.0 um
test              test_mode, scan_en, scan_clk, scan_in[59:0],        west   M4, M6  y 95.1 to 135.9 um
                  scan_out[59:0]
supply            VDD, VSS                                            face   M9      bump straps ("Supply and IR drop")
================  ==================================================  =====  ======  ==============================

Each SerDes port sits on the M3 track nearest its partition pin. Each data,
lock and relock port meets one buffer in a band of 12 rows (3.24 um) between the
die edge and the partitions, and each rx_clk port a short wire to its
partition pin. Signals route on M1 to M7 and the supply mesh takes M8 and
M9, so no layer is left for chip signals over the block.

The partition has its SerDes pins and rx_clk on the south edge and every
other signal pin (core_clk, core_reset, rx_rst_n, lane_*, csr_*, scan ports)
on the north edge, on M5 only. It routes on M1 to M5 and takes VDD and VSS
on its M5 straps.

Clocks
------

All four clocks are asynchronous to each other. The 24 rx_clk come from one
transmitter clock, so they share one rate over time and differ in phase.
Tree figures are at SS, from the clock report on the layouts of release 3.0
(runs/handoff-clock-report.txt).

=============  ==========  ================  ===================  =========================================
clock          port        period            source               tree
=============  ==========  ================  ===================  =========================================
rx_clk_0..23   rx_clk[L]   1,241 ps          lane L's CDR,        5.3 to 7.9 ps from die pin to partition
                           (805.664 MHz,     each on its own      pin, then at most 189.5 ps insertion and
                           +/-100 ppm)                            50.7 ps skew inside
core_clk       core_clk    833.3 ps          chip PLL             200.8 to 211.7 ps to the partition pins,
                           (1.2 GHz)                              387.9 ps insertion and 59.4 ps skew over
                                                                  the flops of both levels and the SRAMs
reg_clk        reg_clk     5 ns              management           101.1 to 102.7 ps
                                             subsystem
scan_clk       scan_clk    10 ns             tester, shift mode   replaces every clock through the core_clk
                                             only                 mux and trunk
=============  ==========  ================  ===================  =========================================

The core_clk figures include the partition's own insertion of 171.5 to
176.1 ps, which its timing models carry inside their arcs. The SRAM clock
pins lead the top's registers on purpose (328.5 to 353.8 ps against 351.4
to 371.6 ps), since every SRAM input comes from a flop beside it and the
SRAM asks 50 ps of hold.

Resets
------

The three resets are active low, asserted asynchronously and released
synchronously in their own domain. Each may be applied alone and they may
overlap in any order. The minimum length counts cycles of a running clock,
so a SerDes that stops its recovered clock during reset must keep rx_rst_n
low for the full length after the clock restarts. In test mode every reset
synchronizer output is held inactive.

==========  ========  ==================================================================  ===========
reset       domain    effect when applied alone (Interface, "Resets")                     minimum low
==========  ========  ==================================================================  ===========
rx_rst_n    rx_clk    every lane's rx side restarts and serdes_lock falls. The core       20 ns
                      side sees the lanes empty, and registers and counters hold.
core_rst_n  core_clk  registers and counters return to reset, the deskew FIFOs flush      80 ns
                      and the egress stops. The rx sides keep their lock. reg_clk must
                      run during the reset.
reg_rst_n   reg_clk   the register port's reg_clk side clears and cfg_ack falls           80 ns
==========  ========  ==================================================================  ===========

SerDes bit order
----------------

The SerDes owner must confirm which bit of a lane's 32-bit word is received
first. With CONTROL.BIT_ORDER at its reset value 0, bit 31 is the first bit
in time, and with 1 it is bit 0. The register is per partition, so it sets
the order of six lanes at once, and a change while traffic runs costs those
lanes their block lock. A SerDes that delivers the other order with the
register at 0 never gains block lock.

Port budgets
------------

The budgets below are those of signoff/ilkn_rx.limits.toml and the top's SDC
files. The SerDes budgets count from rx_clk at the die pin, because the
SerDes launches and samples on its own divider. The egress, register port
and scan budgets count from the mean clock arrival at the block's port
registers. Inputs are driven by a BUFx4_ASAP7_75t_R and every output sees
5 fF. Setup uncertainty is 25 ps on core_clk, 37.3 ps on rx_clk, 150 ps on
reg_clk and 300 ps on scan_clk, hold uncertainty 8 ps, with 5% OCV. Top 14
passes every slack, constraint and SDC check with these budgets.

==========================  ==================================================
ports                       budget the block assumes
==========================  ==================================================
serdes_data                 valid from 120 ps to 805 ps after rx_clk[L]
serdes_lock, serdes_relock  sampled 805 ps before the next rx_clk[L] edge,
                            held 0 ps
egress_*                    sampled 375 ps before the next core_clk edge,
                            held 0 ps
cfg_* in and out            2.5 ns of the reg_clk cycle outside
scan_in, scan_out           50 ps outside in functional mode (held by the
                            tester), 3.0 ns of the 10 ns scan_clk in shift
core_rst_n, reg_rst_n       at most 600 ps to their reset synchronizers
rx_rst_n                    at most 350 ps to the partition pins, and 250 ps
                            inside the partition
==========================  ==================================================

Top 14 meets every budget: its worst slack over all paths, ports included,
is +40.8 ps setup at SS and +8.9 ps hold at FF in functional mode, and
+4,465.6 ps setup and +9.0 ps hold in shift mode.

The SDC files set the reference of the mean-arrival budgets with
``at_mean_arrival``, a procedure of the sign-off tool's SDC helper that
they source. It names the port register whose clock arrival lies nearest
the mean. A chip-level timer without that helper must replace the
procedure by a reference of its own before it reads the files.

Inside the top, each partition keeps the SerDes budgets above at its own
pins and gives 300 ps of each core_clk cycle outside its other functional
pins (the top's flop and up to 100 um of wire), and 4.5 ns outside in shift
mode, with its lane outputs loaded at 13 fF. Group 16 met them with +92.6
ps setup at SS and +6.9 ps hold at FF.

Supply and IR drop
------------------

The block has one supply, VDD and VSS, with no power switches. The top's
mesh runs on M8 and M9 and reaches the SRAMs through M5 and the partitions'
M5 straps through M6 and M7 via stacks. The supply enters only from the
chip's bumps, which the static IR figures assume as follows:

- VDD and VSS bumps each on a 40 um grid, offset by half a pitch, with the
  first VDD bump 20 um from the die's south-west corner in x and y. On the
  block's outline that gives 24 VDD and 24 VSS bumps.
- Each bump's 16 um pad is the chip's and is not in the block's GDS. It
  lands on the five 1.6 um M9 straps of its net under it, at a 4 um pitch.
  The sign-off feeds each strap at three points under the pad
  (scripts/bump_sources.py writes them for the outline).

The 2.5% static limit per rail is split between the levels, since their
drops add.

=========  =====  ================  =====
level      limit  static IR drop    run
=========  =====  ================  =====
partition  0.5%   0.285%            group 17
top        2.0%   1.516%            top 15, estimate
sum        2.5%   1.80%
=========  =====  ================  =====

The top's figure includes the partitions' power. Top 14 gives 105.3 mW for
the workload at TT, of which 4 x 11.9 mW are in the partitions.

Partition timing models
-----------------------

Each Liberty model (SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, FF at
0.77 V and 0 C) is written by the router from the routed partition and its
own extraction, in a session that holds that corner alone, with the
functional constraints less their driving cells. The arcs of the twelve
scan outputs are then taken from a shift-mode model of the same corner
(scripts/merge_scan_views.py), since the functional model holds them at 0.
The models leave out:

- the shift-mode arcs of every pin other than scan_out. In shift mode
  scan_in, scan_en and the functional pins keep their functional arcs,
  so the partitions' shift paths are checked by flat timing of both
  netlists. make flat-timing gave +41.9 ps setup at SS and +8.9 ps hold
  at FF at the top, and +6.4 ps hold inside the partitions (FF, shift
  mode), on the layouts of release 3.0.
- power. The models carry no internal or leakage power.

The chip's functional constraints must hold u_group_*/scan_out at 0, as
constraints/ilkn_rx.func.sdc does, because the merged arcs would otherwise
time them in functional mode.

Estimates from the SRAM view
----------------------------

The twelve SRAMs are the platform's fakeregfile_64x64. Its view has a
typical corner only (0.7 V, 25 C), which every corner uses with a 10%
derate instead of the cells' 5%. These figures rest on it and are
estimates:

- the slack of every path into and out of the SRAMs at SS and FF, the
  read path to the egress in particular,
- the SRAM clock pins' insertion in the clock report (328.5 to 353.8 ps at
  SS),
- the top's power (105.3 mW at TT) and its IR drop (1.516%).

The SRAM has no layout, so it stays an empty cell in the top's GDS, and
the chip must merge its own SRAM layout there.

Test
----

Full scan, 60 chains of at most 500 flops. Chains 0 to 11 are the top's,
and chain 12 + 12g + c is chain c of u_group_g. In test mode scan_clk drives
every clock. SDFH flops have only an inverted output, so data inverts along
a chain, and each level's scan_chains.txt gives the order and inversion of
every flop. The spare flops are on no chain (see "Spare cells").

Releases
--------

================  =========  ==============================================================
release           commit     content
================  =========  ==============================================================
1.1               cde262c    the signed layouts of both levels
1.2               27df694    LANES_LOST and ALIGN_LOST as an ECO on release 1.1's top
1.3               5bef90d    the same ECO routed again on held wiring
2.0               63a6bba    the lane-loss registers in the RTL, spare cells in both levels,
                             both levels rebuilt and signed
3.0               11a41bc    the hold limit on a held sync word in the aligner, the top
                             rebuilt and signed, the partition as in release 2.0
================  =========  ==============================================================

Release 2.0 has the ports, pins, outline and placement of the partitions of
release 1.1, and the registers of releases 1.2 and 1.3 (Interface note,
"Lane-loss record"). After test mode, all three resets must be applied,
with rx_rst_n asserted before core_rst_n is released, or the record can
show a loss that never happened. Releases 1.2 and 1.3 are rebuilt from
their own commits.

Release 2.0's aligner can pair rows of different meta-frames, or never
align, when lanes pass few words a meta-frame or a lane's clock stops while
the lanes hunt. Release 3.0 mends that with the same ports, pins, outline
and partition (runs/aligner-hold-limit.rst, runs/release-3.0.rst), and
replaces release 2.0 in the chip. Its partition netlist, DEF and GDS are
release 2.0's, byte for byte; the top's netlist, GDS, parasitics and spare
list are new.

Spare cells
-----------

Both levels carry spare cells for later metal-only changes. Every group
has one TIELOx1, which ties every input of the group, and every output is
left open. Gates are dont_touch in the database; flops are fixed in place
and sit on a clock leaf, with scan enable, scan input and data tied and on
no scan chain. doc/spares.rst lists every cell with its place, and the
hand-off carries the same lists (spares.txt).

=============  ======  =====  ======  ============================================================
level          groups  cells  flops   cells of a group
=============  ======  =====  ======  ============================================================
partition      26      286    26      SDFHx1, NAND2x1, NOR2x1, AOI21x1, OAI21x1, AO22x1, 2 INVx1,
(each of 4)                           BUFx2, HB1xp67, TIELOx1; the flops of a lane's column on that
                                      lane's clock, two at the register block on core_clk
top            56      657    51      strip groups: SDFHx1, NAND2x1, 2 NOR2x1, AOI21x1, OAI21x1,
                                      AO22x1, 2 INVx1, BUFx2, BUFx4, HB2xp67, TIELOx1; six groups at
                                      the registers with a second SDFHx1; 11 SerDes band groups with
                                      BUFx2, BUFx4, 2 INVx1, HB2xp67, TIELOx1 and no flop
=============  ======  =====  ======  ============================================================

Every placed standard cell lies within 13.3 um of a group centre in the
partition and within 17.6 um at the top, the SerDes port buffers within
15.6 um (the floorplan check on the routed layouts). The library has no
2:1 mux: AO22x1 with one of the group's inverters serves as one.

A change that uses spare cells:

- cuts the tie net at the used cell's inputs and wires them, and wires its
  output, on metal alone. A used gate's dont_touch can stay.
- for a flop, keeps its clock leaf or moves its clock pin to the nearest
  leaf of the wanted clock. A flop that becomes functional must either join
  a scan chain (scan enable to the chain's enable, scan input from its
  neighbour on the same clock tree, its output to the next scan input) or
  stay off the chains as a listed exception, since the floorplan check and
  the scan-shift run fail on any other scan flop off the chains. SDFH flops
  have only QN, so joining one flips the chain's inversion after it, and
  scan_chains.txt must give the new order and inversion.
- removes the used cells from spares.txt, and runs the scan-shift
  simulation through every chain of the changed netlist and the floorplan
  check on the changed layout.

Hand-off files
--------------

``make handoff`` collects the views into build/handoff/ after ``make
signoff`` has judged both levels, and writes manifest.json and SHA256SUMS
there. It stops when a level's sign-off report is missing, when a listed
file is missing, empty or not of its kind, and when a layout, view or
source differs from the checksums that the report recorded.

=======================================  ================================================================
file                                     content
=======================================  ================================================================
ilkn_rx/ilkn_rx.gds                      top GDS, partitions and cells merged, SRAMs as empty cells
ilkn_rx/ilkn_rx.v                        top netlist, partitions and SRAMs as instances
ilkn_rx/ilkn_rx.pg.v                     the same with VDD and VSS, fill, decap and tap cells included
ilkn_rx/ilkn_rx_{SS,TT,FF}.spef          top parasitics from the sign-off run, partitions as macros
ilkn_rx/ilkn_rx.{func,shift}.sdc         top constraints by mode
ilkn_rx/scan_chains.txt                  top scan chains, order and inversion
ilkn_rx/spares.txt                       top spare cells: name, cell, place, group, flop clock
ilkn_lane_group/ilkn_lane_group.lef      partition abstract
ilkn_lane_group/ilkn_lane_group_*.lib    partition timing models at SS, TT and FF, as signed in top 15
ilkn_lane_group/ilkn_lane_group.gds      partition GDS
ilkn_lane_group/ilkn_lane_group.v        partition netlist
ilkn_lane_group/ilkn_lane_group.pg.v     the same with VDD and VSS, fill, decap and tap cells included
ilkn_lane_group/ilkn_lane_group_*.spef   partition parasitics from the sign-off run
ilkn_lane_group/ilkn_lane_group.*.sdc    partition constraints by mode
ilkn_lane_group/scan_chains.txt          partition scan chains, order and inversion
ilkn_lane_group/spares.txt               partition spare cells, in the partition's coordinates
reports/clock_report_{SS,FF}.rpt         Gray-bus and clock-tree report on the same layouts
manifest.json, SHA256SUMS                commit, tree state, sign-off verdicts, sha256 of every file
=======================================  ================================================================

The SPEF files are the ones that each level's sign-off run extracted from
its final DEF and timed. The platform has one RC model, so the three corner
files of a level are the same extraction (their checksums are equal), and
the corners differ only in the cell libraries. The top's SPEF holds the
top's nets alone. Flat timing of the chip takes each partition's SPEF under
its instance. The flow's own extraction (layout/final.spef) is a separate
one of the same layout. It feeds make flat-timing and the clock report and
is not handed off.

Open items
----------

signoff/pending lists the requirements' targets that the block does not yet
meet, each with its figure, and is the reference. For this build it is
empty. The core_clk skew stands 40.6 ps inside its cap at SS, which leaves
the chip room to move the block's clock entry. The SerDes bit order above
still waits on the SerDes owner.
