# Threadfin-ILKN

Threadfin-ILKN is the receive side of a 24-lane Interlaken port in ASAP7. Each
lane's SerDes word (32 bits at 805.664 MHz) passes a 32-to-67 gearbox with
block lock, a frame-synchronous descrambler and a meta-frame checker, then an
elastic buffer into the 1.2 GHz core clock. Four hardened partitions
(`ilkn_lane_group`, six lanes each) sit side by side along the south edge. The
top (`ilkn_rx`) deskews the lanes in twelve SRAM FIFOs, aligns them on the
sync word and sends the stream north as 8 words of 64 bits per valid cycle.

![ECO'd top placement by unit, the ECO's cells marked, from the final DEF that sign-off run eco 3 judged](doc/layout.png)

**Status: release 1.3 (commit 5bef90d, runs/release-1.3.rst) routes the
lane-loss ECO of release 1.2 again, on held wiring. The partition and
release 1.1's top have SIGNOFF PASS; the ECO'd top has SIGNOFF OPEN, with
30 checks passing and one open item, its own goal on rerouted nets.** The
ECO adds LANES_LOST and ALIGN_LOST to release 1.1's signed top, as release
1.2 (27df694) did, and its routing now leaves every clock net, the core_clk
trunk to the partitions among them, and the nets above M5 as release 1.1
laid them, apart from 171 that its rules freed and those whose pins
changed (runs/eco-held-route.rst). In the release build the ECO rerouted
1,525 nets against the 800 that its plan set (release 1.2: 4,613), its
worst setup at SS came back from +15.3 to +32.6 ps, and the trunk's first net
from 41.32 to 40.04 fF (release 1.1: 38.98). Still open beside that goal:
core_clk skew 98.1 ps at SS against the ECO's own target of release 1.1's
97.5 ps, and hold at FF of +5.6 ps on a standing scan path, both from
coupling that the patch's new wires on M6 and M7 add to the clock tree
above the leaves (runs/eco-held-route.rst). The frozen RTL, bench,
constraints and flow still rebuild release 1.1 (cde262c); release 1.0 was
313766c. The ECO's patches are in eco/lanes_lost/, its scripts in
flow/ilkn_rx_eco/, its sign-off configuration is signoff/ilkn_rx_eco.toml,
and its records are runs/eco-lanes-lost.rst (release 1.2) and
runs/eco-held-route.rst (release 1.3).

## Targets and results

"group 10" is the partition's sign-off run at f1a0d93 and "top 8" the
top's at 943230d, both on the layouts that release 1.1 (cde262c) rebuilds.
"eco 3" is the ECO'd top's sign-off run in the release 1.3 build at
b0e6709, and eco 4 its repeat at 5bef90d with the same layout and figures
(SIGNOFF OPEN, runs/release-1.3.rst); "own" are the project's scripts (make own-checks,
make own-checks-eco) on those layouts. Release 1.2's ECO'd top (27df694,
eco 2) is in runs/release-1.2.rst. runs/runs.rst lists every run with its
commit.

| target | bar | partition | top, release 1.1 | ECO'd top, release 1.3 | run |
|---|---|---|---|---|---|
| setup slack, func, SS / TT / FF | >= 0 | +80.3 / +176.6 / +205.4 ps | +41.4 / +151.9 / +211.6 ps | +32.6 / +151.9 / +211.6 ps | group 10, top 8, eco 3 |
| hold slack, func, SS / TT / FF | >= 0 | +27.0 / +17.1 / +6.9 ps | +30.2 / +15.1 / +8.3 ps | +30.4 / +15.0 / +5.6 ps | group 10, top 8, eco 3 |
| shift mode, setup SS / hold FF | >= 0 | +169.8 / +10.1 ps | +595.9 / +10.6 ps | +595.9 / +5.6 ps | group 10, top 8, eco 3 |
| flat timing, both levels linked, setup SS / hold FF | >= 0 | +79.1 / +4.2 ps inside the partitions (hold in shift mode) | +32.5 / +8.6 ps | +9.9 / +7.3 ps; +5.8 ps inside the partitions | own |
| setup uncertainty 3%, hold 8 ps, 5% OCV | in the SDC | sdc check passes | sdc check passes | sdc check passes | group 10, top 8, eco 3 |
| core_clk insertion / skew, top and partitions | <= 595 / 100 ps | 176.3 ps mean inside (SS) | 390.1 / 97.5 ps (SS), 228.1 / 72.9 ps (FF) | 392.4 / 98.1 ps (SS), 229.1 / 73.3 ps (FF) | own |
| rx_clk insertion from the pin / skew, worst lane | <= 350 / 80 ps | 190.3 / 48.8 ps (SS) | n/a | n/a | own |
| Gray buses: spread / delay to first stage, worst | <= 250 / 600 ps | 15.5 / 194.0 ps (SS) | n/a | n/a | own |
| die area (outline goal) | <= 7,800 / 47,000 um2 | 7,759.8 (85.536 x 90.72 um) | 46,924.8 (342.792 x 136.89 um) | 46,924.8, unchanged | group 10, top 8, eco 3 |
| outline | about 2.5:1 | n/a | 2.504:1 | 2.504:1 | top 8, eco 3 |
| utilization after routing | 58% / 52% | 56.8% | 44.5% (42.5% at placement) | 44.7% | own |
| plain channels | <= 12 um | n/a | 11.88 um widest; 20 gaps hold logic | 11.88 um widest | own |
| routing layers | M1-M5 / M1-M7, power M8-M9 | M2-M5 | M1-M7, power M8-M9 | M1-M7; M8, M9 and their vias frozen | group 10, top 8, eco 3 |
| static IR drop | 0.5% / 2.0% | 0.221% | 1.505% (SRAMs' typical view: estimate) | 1.505% (estimate) | group 10, top 8, eco 3 |
| power, workload at TT | plan 80-120 mW | 11.8 mW | 104.8 mW with the partitions (estimate) | 104.9 mW (estimate) | group 10, top 8, eco 3 |
| DRC, LVS, router | clean | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | group 10, top 8, eco 3 |
| scan chains shifted through | every chain | 12 of 12 | 60 of 60 | 60 of 60, longest 496 | own |
| SLVT share | <= 35% | 0% (RVT and LVT only) | 0% | 0% | synthesis |
| line rate, sustained workload | >= 99.5% | 100.000 | 100.000 | 100.000 | group 10, top 8, eco 3 |
| mutants caught | 85% / 70% | 90% / 90% | 93% / 100% | 93% / 100% | group 10, top 8, eco 3 |
| ECO: cells added / moved, nets rerouted | goals 520 / 0 / 800 | n/a | n/a | 356 / 0 / 1,525 (missed, pending) | eco 3 |

Placed cells, after the clock tree, hold and port buffers, taps and fill
apart, against the plan:

| level | planned | placed | run |
|---|---|---|---|
| partition | 28,000 | 24,346 | group 10 |
| top, own cells | 29,000 (first 15,000) | 27,965 | top 8 |
| whole block | 141,000 | 125,349 | group 10, top 8 |

Synthesis alone gives the top 21,276 cells, because every deskew word's
flags, the staging words and the SRAM inputs are flops; the layout adds
6,669 buffers and delay cells. Release 1.0 had added 21,855, most of them
against crosstalk, which sign-off does not judge; runs/top-repair-cells.rst
sorts them by stage, reason and net class and follows each fix, and
doc/plan.rst ("Cell counts") carries the corrected plan. The 2.5:1
outline, tried three times before, came within reach once that buffering
stopped (runs/top-floorplan.rst). The RTL is frozen at 6588959; a
half-word interface between the partitions and the top was tried for the
outline and not adopted (doc/plan.rst, "Freeze").

## Open items and weaknesses

signoff/pending holds one row: the ECO's own goal of at most 800 rerouted
nets, which the ECO'd top of release 1.3 misses with 1,525 after three
routing methods (release 1.2: 4,613). Each new cell lands in a gap of a
dense row, and the router must move neighbours to reach its pins; 86% of
the moved nets lie within 0.5 um of a new cell (runs/eco-held-route.rst).
Release 1.3's other ECO targets, set before its run, and where they stand:

- core_clk skew across the top and partitions: 98.1 ps at SS against
  release 1.1's 97.5 ps (missed by 0.6 ps; the limit is 100 ps). The trunk
  to the partitions keeps release 1.1's wiring (first net 40.04 fF against
  38.98), but the patch's new wires on M6 and M7 couple into the core_clk
  tree above the leaves, whose root net went from 35.1 to 49.4 fF. The
  keep-out of the held route covers the trunk only; extending it to every
  clock net was not run.
- Paths that the patch does not touch: setup at SS +23.3 ps against +32.5
  ps on the same path in the flow's report (+32.6 against +41.4 ps at
  sign-off), hold at FF +5.6 ps at sign-off on a standing scan path against
  release 1.1's +8.3 ps, both from the same coupling. Standing func hold at
  FF is unchanged (+8.9 ps in the flow's report).
- The patch's own paths: +9.9 ps of setup at SS and +7.3 ps of hold at FF
  in the flow's report, after their causes were fixed (placement of the
  lane cones and the read term's OR gates, delay cells on new scan inputs).

Noticed and left as they are:

- Crosstalk delay and noise are analysed neither by the sign-off command
  nor by the flow. The top's noise repair is off (tools/hooks/setup.tcl),
  because its buffering against crosstalk was most of the cells that release
  1.0 added and sign-off judges none of it (runs/top-repair-cells.rst).
- Release 1.1's core_clk skew across the top and partitions is 97.5 ps at
  SS against 100 ps. The SRAM clock pins lead the top's registers by about 40
  ps to save hold cells at the SRAM inputs, and the SRAM branch spreads
  its 24 pins over 37 ps. A smaller lead gives margin back for hold cells.
- Thin hold at FF: +6.9 ps in the partition alone and +4.2 ps inside the
  partitions in flat shift-mode timing.
- The cut lines through six SRAMs stand at 0.99 to 1.18 of their tracks
  (doc/plan.rst, "Routing across the strip"), over the 0.90 that the plan
  had asked before a layout run; the layout was judged at global route
  and routes with no violation.
- The partition timing models carry shift-mode arcs only on the scan
  outputs (scripts/merge_scan_views.py), so flat timing stays the check of
  the partitions' shift paths from the top.
- Mutant survivors are listed with their reasons in
  runs/bench-mutant-survivors.rst; mutant 8 is caught only from a random
  start (make bench-random-start).
- The ECO stage now comes between routing and the finish stage on both
  levels, so an ECO reaches the signed layout (runs/eco-stage.rst); on
  this release it changed nothing.

## Building and testing

`bash .ci/run` is the test command. It runs the model tests, the sign-off
command on the bench, coverage and mutants of both levels and on the
ECO's bench after its patches apply (beside the flow), synthesis of both
levels, the partition's layout to GDS with its
equivalence proof, the early constraint checks of both levels, the bench's
reset runs from random starts, and the project's own floorplan, four-state,
scan-shift and clock-report checks, the partition views' merge, the
added-cell count and the ECO's DEF splice, with their failure cases. `make signoff` rebuilds every
level from this checkout, release 1.1's top and then the ECO'd top from it,
runs the sign-off command on each and then the own checks (`make
own-checks` and `make own-checks-eco`: floorplan targets on the routed
layouts, four-state, scan shift, flat timing, clock report, and the routed
ECO'd top's equivalence proof). `make final-eco` rebuilds only the ECO'd
top from release 1.1's signed top, and `make eco-standing` reports the
worst paths that the ECO does not touch on both tops. `make bench` runs the
bench in Verilator, `make bench-long` its two long runs, `make cut-lines`
the routing supply and demand across the top's strip, `make model` the
Murphi protocol models (outside CI), and `make repair-cells` sorts the
buffers, inverters and delay cells that the layout adds to the top by
stage, reason and net class (runs/top-repair-cells.rst), and `make
worst-paths` lists the worst setup paths of every clock on the routed top.
`ECO_HOLD_MARGIN` and `ECO_SETUP_MARGIN` (ps) make the ECO stage repair
every end within them, and `ECO_PARASITICS` hands it a sign-off run's
extraction (runs/eco-stage.rst). After a sign-off
run, `make handoff` collects the views of both levels into build/handoff/
with a manifest (Integration notes, "Hand-off files"), and `make
clock-excerpt` copies the clock report's main lines into
runs/handoff-clock-report.txt.

The project needs the installed sign-off command `signoff` (only its SIGNOFF
PASS counts as signed off), OpenROAD, Yosys, KLayout, Verilator, the Debian
package rumur for `make model`, Python 3 with pytest, and the synthesis,
layout, simulation and equivalence tools named in tools/README.rst, which
gives their versions and the step each one runs.

## Repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog: common wrappers, the partition (group/) and the top |
| views/ | the SRAM's behavioural model |
| tb/ | the self-checking top-level testbench (twelve runs) |
| eco/ | the ECO's patches to the frozen RTL and testbench (eco/lanes_lost/) |
| designs/ | the partition's and the ECO's design files for sign-off |
| model/, murphi/ | Python reference model, Murphi protocol models |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing, finish and ECO scripts; flow/ilkn_rx_eco/ is the lane-loss ECO on the signed top |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/ | sign-off configurations, locked limits and pending items |
| scripts/ | own checks: floorplan targets, four-state reset, scan shift, flat timing, Gray buses and clock trees; the bump feed points; the merge of the partition's shift-mode scan arcs into its views; the hand-off manifest and clock report excerpt; the cells that the layout adds after synthesis; the nets across a cut of the strip and the worst paths of every clock |
| doc/ | plan (the specification), interface, design review, integration notes |
| runs/ | run table, records and sign-off summaries |
