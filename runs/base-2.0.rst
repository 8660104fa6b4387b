Release 2.0 base: lane-loss registers in the RTL, spare cells
==============================================================

Release 2.0 rebuilds both levels from RTL as the next tapeout base. The
lane-loss registers, which releases 1.2 and 1.3 carried as an ECO on
release 1.1's top, are now in the top's RTL, and both levels carry spare
cells for later metal-only changes. The outline, pins and the partitions'
places are those of release 1.1.

Merge
-----

e370bb4 applies the ECO's RTL patch to rtl/top/ (egress_mux.sv,
ilkn_rx.sv, top_registers.sv) and its bench patch to tb/ilkn_rx_tb.sv,
unchanged; tb/ then equals the locked bench. The partition's RTL is
untouched. Synthesis of the top gives 21,354 cells and 5,911 flops, against
21,276 and 5,886 in release 1.1: the lane-loss logic costs 78 cells and 25
flops once synthesis merges it with the register read path (the ECO had
added 124 cells and a 61-cell read term). The ECO's configuration, patches,
flow, DEF splice and CI run left the tree in b0ef760 and b33432f.

Spare plan and where the groups went
------------------------------------

``flow/common/spares.tcl`` runs at the end of detailed placement, puts
each group's cells on free sites near its grid point (one site clear of
neighbours), legalizes, fixes and lists them. The plan ("Spare cells")
gives the group contents and their derivation.

=====================  ==========  ===========  ============  ==================================
level                  groups      cells        area (um2)    farthest standard cell (target)
=====================  ==========  ===========  ============  ==================================
partition, first       27 (5x5+2)  297          31.5          12.7 um (15)
partition, release     26 (6x4+2)  286          30.3          13.3 um (15)
top, first             52          602          61.5          18.0 um (20), SerDes band 15.7
top, release           55          644          66.7          18.0 um (20), SerDes band 15.7
=====================  ==========  ===========  ============  ==================================

At the top, 41 grid points survive the SRAM keep-outs on three rows of the
strip, ten flop-less groups line the SerDes band and six two-flop groups
stand at the registers. The distance pass added four groups, at cells in
the rows at the north edge between SRAM clusters and in the 11.9 um gaps
between clusters, where no grid point falls. The partition needed none.

In the first partition build every spare flop took the clock of its
nearest register, and 12 of 27 landed on core_clk all over the partition.
Its core_clk insertion rose from 176.3 to 181.3 ps mean at SS, which the
top's skew takes one for one. With one column of groups for each lane, the
flops of a column on that lane's clock and two on core_clk at the register
block, the partition's core_clk insertion is 173.5 ps mean at SS.

Skew and the SRAM lead
----------------------

With spares in both levels and release 1.1's clock plan, the top routed
with 105.1 ps of core_clk skew at SS across the top and partitions,
against the 95 ps target and the 100 ps limit. The span ran from an SRAM
clock pin (293.1 ps) to the partitions' latest register (398.2 ps). Two
levers were tried on the first partition build, each a whole top run of
about four minutes, with the clock report at SS and FF:

==========================================  ==========  ==========  ===========  ===========  =========
top run                                     skew SS     skew FF     hold cells   setup SS     hold FF
==========================================  ==========  ==========  ===========  ===========  =========
SRAM lead 40 ps (release 1.1's plan)        105.1 ps    77.4 ps     1,798        +24.8 ps     +10.3 ps
SRAM lead 25 ps                             87.7 ps     67.1 ps     2,688        +32.0 ps     +12.1 ps
lead 40, partitions aimed 12 ps early       86.0 ps     65.6 ps     3,379        +39.2 ps     +10.1 ps
lead 30, partitions aimed 10 ps early       68.0 ps     55.0 ps     3,912        +27.0 ps     +10.5 ps
lead 25, partitions aimed 25 ps early       58.7 ps     n/a         4,693        +18.6 ps     n/a
==========================================  ==========  ==========  ===========  ===========  =========

Setup and hold are the flow's own report on the routed top. Hold cells
are every cell of the top's hold chains, sorted by what they feed; at lead
40 they were 588 at SRAM inputs and 891 at registers, at lead 25 865 and
1,422. Aiming the partitions earlier moves the top's registers later and
puts hold cells on every lane word from the partitions. A 15 ps smaller
lead costs about 900 hold cells and takes the skew under the target with
8 ps to spare, so the lead is 25 ps and the balance of the trunk is
unchanged. With the lane-column partition the release layout gives:

==========================================  ==================  ==================
figure (clock report, SS)                   release 1.1         release 2.0
==========================================  ==================  ==================
core_clk skew, top and partitions           97.5 ps             75.9 ps
core_clk skew at FF                         72.9 ps             60.4 ps
insertion, latest register                  390.1 ps            380.0 ps
SRAM clock pins                             292.7 to 329.8 ps   304.2 to 344.9 ps
top registers                               332.2 to 365.0 ps   347.9 to 370.5 ps
partition pins                              195.2 to 211.2 ps   193.2 to 203.9 ps
partition's own insertion, mean             176.3 ps            173.5 ps
hold cells of the top                       n/a                 3,454
==========================================  ==================  ==================

Timing against release 1.1
--------------------------

Sign-off runs on the release layouts (group 15, top 13) against release
1.1's (group 10, top 8):

==========================================  ============  ============  ============  ============
figure                                      partition 1.1 partition 2.0 top 1.1       top 2.0
==========================================  ============  ============  ============  ============
setup, func, SS                             +80.3 ps      +92.6 ps      +41.4 ps      +36.5 ps
hold, func, FF                              +6.9 ps       +6.9 ps       +8.3 ps       +8.6 ps
hold, shift, FF                             +10.1 ps      +10.0 ps      +10.6 ps      +9.4 ps
flat timing, setup SS / hold FF             n/a           n/a           +32.5 / +8.6  +38.0 / +9.1
flat timing, hold FF inside the partitions  +4.2 ps       +7.2 ps       n/a           n/a
decision path, flow report at SS            n/a           n/a           +96.6 ps      +102.9 ps
==========================================  ============  ============  ============  ============

The top's worst setup path at SS runs from u_group_0/lane_enable[5] into
the aligner's quiet flag (u_aligner.quiet[0]), a path of release 1.1 that
is not part of the lane-loss logic; it lies 4.9 ps below release 1.1,
within the 10 ps that the plan allows. The partition's worst hold at FF is
the same port path as in release 1.1 (scan_in[7] into a Gray synchronizer's
scan input).

Cells and power
---------------

====================================  ============  ============
cells, taps and fill apart            release 1.1   release 2.0
====================================  ============  ============
partition, function and repair        24,346        24,360
partition, spare                      none          286 (30.3 um2)
top, synthesized                      21,276        21,338
top, added buffers, inverters, delay  6,669         8,906
top, function and repair, placed      27,965        30,245
top, spare                            none          644 (66.7 um2)
====================================  ============  ============

The top's added cells grew by 2,237, most of them hold cells from the
smaller SRAM lead (make repair-cells sorts them by stage and reason). The
spare cells draw 26.4 uW in a partition and 70.3 uW at the top in the
sign-off power run (TT, the sustained workload), all of it clock power in
the spare flops; their leakage there is 0.03 and 0.07 uW. Over the block
that is 0.18 mW of about 106 mW.

Gate simulation after the merge
-------------------------------

The partition's first sign-off with the merged bench failed gatesim on the
final netlist, registers run, from every start: deskew_lane.sv's
staging_overrun check fired in the top's RTL. The merged bench shifts
random data through the chains in test mode, and the top's checks read
the shifted state. A probe bound into the deskew lanes showed the overrun
condition only with test_mode high, during the shift, and once at the
first clock edge after test mode, before the resets that follow it took
effect. Release 1.1's partition netlist, without spares, failed the same
way under the merged bench. The project's four-state simulator passed the
registers run on both netlists without the change (random starts 1 and 2),
so only sign-off's two-state bench, whose shifted state differs, hit it. The checks of
deskew_lane, deskew_pair and lane_aligner now hold off in test mode and
re-arm only at the next reset (b9f9871); the synthesized top is unchanged
byte for byte, and a bench built from the sign-off command's flattened
partition netlist passed the registers run from seeds 1 to 3 and all ones.

What failed or went unchecked
-----------------------------

- The first top runs with spares missed the 95 ps skew target (105.1 ps
  at SS) and the sign-off limit of 100 ps; fixed by the SRAM lead above.
- Flat timing stopped on the spare cells' open outputs, which have no
  parasitics, until they were counted as drivers without load (d987b92).
- No metal-only change was rehearsed on the release layout, so the claim
  that the next change needs no new cell rests on the spare plan alone.
- The four-state runs read the synthesized netlists and see no spare cell.
