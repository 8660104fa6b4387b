# Threadfin-ILKN

Threadfin-ILKN is the receive side of a 24-lane Interlaken port in ASAP7. Each
lane's SerDes word (32 bits at 805.664 MHz) passes a 32-to-67 gearbox with
block lock, a frame-synchronous descrambler and a meta-frame checker, then an
elastic buffer into the 1.2 GHz core clock. Four hardened partitions
(`ilkn_lane_group`, six lanes each) sit side by side along the south edge. The
top (`ilkn_rx`) deskews the lanes in twelve SRAM FIFOs, aligns them on the
sync word and sends the stream north as 8 words of 64 bits per valid cycle.

![Top placement by unit, spare cells marked, from the final DEF of release 3.0](doc/layout.png)

**Status: release 3.0 is signed off. `make signoff` from a clean checkout
of 11a41bc gave SIGNOFF PASS at both levels (runs "group 17" and "top
15"), the own checks passed on the same layouts, and `signoff run
--release` passed on both (runs/release-3.0.rst).** Release 3.0 replaces
release 2.0 (63a6bba) as the tapeout base: the aligner limits how long a
lane shows a held sync word while hunting, the partition's simulation
checks hold off in test mode, and the constraints name the three qualified
lane crossings (runs/aligner-hold-limit.rst), with release 2.0's ports,
pins, outline and partition. Its layouts are byte for byte those of the
development build at cf12458 (group 16, top 14). Commits after 11a41bc
change documents and records only. Release 1.3 (the lane-loss ECO on
held wiring) is 5bef90d, release 1.1 cde262c and release 1.0 313766c;
each release is rebuilt from its own commit.

## Targets and results

"partition" and "top" are release 3.0's sign-off runs group 17 and top 15
and the own checks (make own-checks) of the same `make signoff`; "release
2.0" is group 15 and top 13 on the layouts of 63a6bba. The partition's
layout is the same as release 2.0's, so only its bench figures could move.

| target | bar | partition | top | release 2.0 (top unless named) | run |
|---|---|---|---|---|---|
| setup slack, func, SS / TT / FF | >= 0 | +92.6 / +229.3 / +291.5 ps | +40.8 / +167.0 / +198.3 ps | +36.5 / +224.5 / +240.7 ps | group 17, top 15 |
| hold slack, func, SS / TT / FF | >= 0 | +27.0 / +17.5 / +6.9 ps | +28.2 / +17.5 / +8.9 ps | +29.4 / +13.9 / +8.6 ps | group 17, top 15 |
| shift mode, setup SS / hold FF | >= 0 | +4,572.8 / +10.0 ps | +4,465.6 / +9.0 ps | +4,456.1 / +9.4 ps | group 17, top 15 |
| flat timing, both levels linked, setup SS / hold FF | >= 0 | +86.2 / +6.4 ps inside the partitions (hold in shift mode) | +41.9 / +8.9 ps | +38.0 / +9.1 ps; partitions +87.7 / +7.2 ps | own |
| setup uncertainty 3%, hold 8 ps, 5% OCV | in the SDC | sdc check passes | sdc check passes | sdc check passes | group 17, top 15 |
| core_clk insertion / skew, top and partitions | <= 595 / 100 ps (target 95) | 173.5 ps mean inside (SS) | 387.9 / 59.4 ps (SS), 224.9 / 50.4 ps (FF) | 380.0 / 75.9 ps (SS), 222.8 / 60.4 ps (FF) | own |
| rx_clk insertion from the pin / skew, worst lane | <= 350 / 80 ps | 189.5 / 50.7 ps (SS) | n/a | partition: the same | own |
| Gray buses: spread / delay to first stage, worst | <= 250 / 600 ps | 30.9 / 197.3 ps (SS) | n/a | partition: the same | own |
| die area (outline goal) | <= 7,800 / 47,000 um2 | 7,759.8 (85.536 x 90.72 um) | 46,924.8 (342.792 x 136.89 um) | the same | group 17, top 15 |
| utilization after routing, spares in | 58% / 52% | 57.3% (56.0% placed) | 46.0% (43.5% placed) | partition the same, top 46.0% | own |
| plain channels | <= 12 um | n/a | 11.88 um widest | 11.88 um | own |
| spare cells: count, area, farthest cell | plan | 286, 30.3 um2, 13.3 um (<= 15) | 657, 68.0 um2, 17.6 um (<= 20); SerDes band 15.6 um | 644, 66.7 um2, 18.0 um | own |
| routing layers | M1-M5 / M1-M7, power M8-M9 | M2-M5 | M1-M7, power M8-M9 | the same | group 17, top 15 |
| static IR drop | 0.5% / 2.0% | 0.285% | 1.516% (SRAMs' typical view: estimate) | 1.517% | group 17, top 15 |
| power, workload at TT | plan 80-120 mW | 11.9 mW | 105.3 mW with the partitions (estimate) | 105.7 mW | group 17, top 15 |
| DRC, LVS, router | clean | 0, pass, 0 | 0, pass, 0 | the same | group 17, top 15 |
| scan chains shifted through | every chain | 12 of 12, 26 spare flops off the chains | 60 of 60, 51 spare flops off the chains | 60 of 60, 50 spare flops | own |
| SLVT share | <= 35% | 0% (RVT and LVT only) | 0% | 0% | synthesis |
| line rate, sustained workload | >= 99.5% | 100.000 | 100.000 | 100.000 | group 17, top 15 |
| mutants caught | 85% / 70% | 90% / 90% | 93% / 100% | partition 90% / 90%, top 93% / 100% | group 17, top 15 |

Cells, taps and fill apart (the top's own cells; make repair-cells counts
what the layout adds):

| level | planned | release 3.0 | release 2.0 | run |
|---|---|---|---|---|
| partition, function and repair cells | 28,000 | 24,360 | 24,360 | group 17 |
| partition, spare cells (not counted above) | plan: 250-350 | 286 | 286 | own |
| top, function and repair cells | 29,000 | 29,517 | 30,245 | top 15 |
| top, hold limit in synthesis | n/a | 78 flops | none | synthesis |
| top, spare cells (not counted above) | plan: about 600 | 657 | 644 | own |
| whole block, function and repair cells | 141,000 | 126,957 | 127,685 | group 17, top 15 |

## Open items and weaknesses

signoff/pending is empty: both levels have SIGNOFF PASS with the locked
limits, and the own checks pass on both routed layouts. The targets are
met: core_clk skew 59.4 ps at SS against 95 ps, setup at SS +92.6 ps in
the partition and +40.8 ps at the top (release 2.0: +36.5 ps; the worst
path still runs from a partition's lane_enable into the aligner's quiet
flag), and hold positive at FF in both modes at both levels and in flat
timing.

Changes after the freeze (doc/plan.rst, "Freeze"): e370bb4 folds the
lane-loss registers into the RTL and the bench, b9f9871 and a41d6db hold
the simulation checks of both levels off in test mode until the next
reset, and 25fac2c adds the hold limit on a held sync word while the
aligner hunts. Each came with a test that failed before it
(runs/aligner-hold-limit.rst for the last two). Synthesis gives the
partition the same netlist before and after a41d6db.

Noticed and left as they are:

- Crosstalk delay and noise are analysed neither by the sign-off command
  nor by the flow. The top's noise repair is off (tools/hooks/setup.tcl),
  because its buffering against crosstalk was most of the cells that release
  1.0 added and sign-off judges none of it (runs/top-repair-cells.rst).
- Spare cells give cells, not tracks. A metal-only change with wires
  across the SRAM cuts (0.99 to 1.18 of their tracks, doc/plan.rst,
  "Routing across the strip") may still move neighbours; a metal-only
  rehearsal on a copy of the routed top was not run.
- The top's reg_clk has three spare flops, one more than the floorplan
  check asks.
- Thin hold at FF: +6.9 ps in the partition alone and +6.4 ps inside the
  partitions in flat shift-mode timing (+7.2 ps under release 2.0's top).
- The bench's twelve runs take 112 to 125 s together (simulated time,
  mostly the registers run), against the 40 s that the sign-off command
  suggests for its gate and mutant runs. The bench now builds in about two
  minutes, and CI passed in 18.5 min from a clean clone with another build
  on the machine, its mutant checks the longest part (runs/bench-build.rst).
- The Murphi aligner model does not cover the hold limit, since it bounds
  how often words arrive but not how seldom; the bench covers it.
- The Python framing model (model/framing.py) hands the meta-frame checker
  the blocks after the one that gives block lock, while the RTL and the
  plan include that block.
- The partition timing models carry shift-mode arcs only on the scan
  outputs (scripts/merge_scan_views.py), so flat timing stays the check of
  the partitions' shift paths from the top.
- Mutant survivors are listed with their reasons in
  runs/bench-mutant-survivors.rst; no mutant was drawn in the lane-loss
  logic, so none of it survives there.
- The four-state runs read the synthesized netlists, which hold no spare
  cell. Scan shift and sign-off's gate simulation and equivalence run on
  the final netlists and see them.

## Building and testing

`bash .ci/run` is the test command. It runs the model tests, the sign-off
command on the bench, coverage and mutants of both levels (beside the
flow), synthesis of both levels, the partition's layout to GDS with its
equivalence proof, the early constraint checks of both levels, the bench's
reset runs from random starts, and the project's own floorplan (spare
cells included), four-state, scan-shift and clock-report checks, the
partition views' merge and the added-cell count, with their failure cases.
`make signoff` rebuilds both levels from this checkout, runs the sign-off
command on each and then the own checks (`make own-checks`: floorplan and
spare targets on the routed layouts, four-state, scan shift, flat timing
and the clock report). `make bench` runs the bench in Verilator, `make
bench-long` its two long runs, `make cut-lines` the routing supply and
demand across the top's strip, `make model` the Murphi protocol models
(outside CI), `make repair-cells` sorts the buffers, inverters and delay
cells that the layout adds to the top by stage, reason and net class, with
the spare cells apart (runs/top-repair-cells.rst), `make worst-paths` lists
the worst setup paths of every clock on the routed top, `make
spare-table` writes doc/spares.rst from the spare lists, and `make
layout-picture` draws doc/layout.png from the routed top. `ECO_HOLD_MARGIN`
and `ECO_SETUP_MARGIN` (ps) make the ECO stage repair every end within
them, and `ECO_PARASITICS` hands it a sign-off run's extraction
(runs/eco-stage.rst). After a sign-off run, `make handoff` collects the
views of both levels into build/handoff/ with a manifest (Integration
notes, "Hand-off files"), and `make clock-excerpt` copies the clock
report's main lines into runs/handoff-clock-report.txt.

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
| designs/ | the partition's design file for sign-off |
| model/, murphi/ | Python reference model, Murphi protocol models |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, power grid, scan, placement with the spare cells, clock tree, routing, ECO and finish scripts |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/ | sign-off configurations, locked limits and pending items |
| scripts/ | own checks: floorplan targets, four-state reset, scan shift, flat timing, Gray buses and clock trees; the bump feed points; the merge of the partition's shift-mode scan arcs into its views; the hand-off manifest and clock report excerpt; the cells that the layout adds after synthesis; the nets across a cut of the strip and the worst paths of every clock |
| doc/ | plan (the specification), interface, design review, integration notes and the spare cell table |
| runs/ | run table, records and sign-off summaries |
