# Threadfin-ILKN

Threadfin-ILKN is the receive side of a 24-lane Interlaken port in ASAP7. Each
lane's SerDes word (32 bits at 805.664 MHz) passes a 32-to-67 gearbox with
block lock, a frame-synchronous descrambler and a meta-frame checker, then an
elastic buffer into the 1.2 GHz core clock. Four hardened partitions
(`ilkn_lane_group`, six lanes each) sit side by side along the south edge. The
top (`ilkn_rx`) deskews the lanes in twelve SRAM FIFOs, aligns them on the
sync word and sends the stream north as 8 words of 64 bits per valid cycle.

![top placement by unit, from the final DEF that sign-off run top 6 judged](doc/layout.png)

**Status: release 1.0 (tag v1.0, commit 313766c) has SIGNOFF PASS on both
levels, on the frozen RTL; two floorplan targets of the requirements stay
open.** `make signoff` from a clean checkout of 313766c, with the lock
comparison running, gave SIGNOFF PASS for the partition `ilkn_lane_group`
(run group 9) and the top `ilkn_rx` (run top 7), with every recorded
figure equal to runs group 8 and top 6, whose figures the table below
gives (runs/group-signoff-9.txt, runs/top-signoff-7.txt,
runs/release-1.0.rst). `signoff run --release` passed the release bars on both levels
(SIGNOFF PASS, release). The project's own checks (flat
timing, scan shift through all 60 chains, four-state, the Gray-bus and
clock-tree report, the floorplan check) pass on the same layouts, apart
from the top's utilization after routing. The top's outline (about 2.1:1
against 2.5:1) and that utilization (54.0% against 52%) stand in
signoff/pending, so the block does not meet every target of the
requirements.

## Targets and results

"group 8" is the partition's sign-off run at 8b2b8d7, "top 6" the top's at
9bb08cf (the same layouts as 8b2b8d7 with the GDS merge fixed); "own" are
the project's scripts (make own-checks) on those layouts, run at 8b2b8d7.
runs/runs.rst lists every run with its commit.

| target | bar | partition | top | run |
|---|---|---|---|---|
| setup slack, func, SS / TT / FF | >= 0 | +93.8 / +182.7 / +198.1 ps | +24.4 / +162.6 / +219.1 ps | group 8, top 6 |
| hold slack, func, SS / TT / FF | >= 0 | +21.5 / +12.3 / +6.7 ps | +25.1 / +16.3 / +8.8 ps | group 8, top 6 |
| shift mode, setup SS / hold FF | >= 0 | +149.4 / +7.2 ps | +593.9 / +9.0 ps | group 8, top 6 |
| flat timing, both levels linked, setup SS / hold FF | >= 0 | +77.2 / +5.5 ps inside the partitions (hold in shift mode) | +22.9 / +9.0 ps | own |
| setup uncertainty 3%, hold 8 ps, 5% OCV | in the SDC | sdc check passes | sdc check passes | group 8, top 6 |
| core_clk insertion / skew, top and partitions | <= 595 / 100 ps | 177.9 ps mean inside (SS) | 385.0 / 35.1 ps (SS), 223.6 / 21.7 ps (FF) | own |
| rx_clk insertion from the pin / skew, worst lane | <= 350 / 80 ps | 188.0 / 49.1 ps (SS) | n/a | own |
| Gray buses: spread / delay to first stage, worst | <= 250 / 600 ps | 27.4 / 202.5 ps (SS) | n/a | own |
| die area (outline goal) | <= 7,800 / 47,000 um2 | 7,726.2 (77.76 x 99.36 um) | 46,790.6 (311.688 x 150.12 um) | group 8, top 6 |
| outline | about 2.5:1 | n/a | 2.08:1 (open) | top 6 |
| utilization after routing | 58% / 52% | 57.1% | 54.0% (open; 46.7% at placement) | own |
| plain channels | <= 12 um | n/a | 0.3 um widest; 21 gaps hold logic | own |
| routing layers | M1-M5 / M1-M7, power M8-M9 | M2-M5 | M1-M7, power M8-M9 | group 8, top 6 |
| static IR drop | 0.5% / 2.0% | 0.329% | 1.631% (SRAMs' typical view: estimate) | group 8, top 6 |
| power, workload at TT | plan 80-120 mW | 11.7 mW | 106.5 mW with the partitions (estimate) | group 8, top 6 |
| DRC, LVS, router | clean | 0, pass, 0 | 0, pass, 0 | group 8, top 6 |
| scan chains shifted through | every chain | 12 of 12 | 60 of 60 | own |
| SLVT share | <= 35% | 0% (RVT and LVT only) | 0% | synthesis |
| line rate, sustained workload | >= 99.5% | 100.000 | 100.000 | group 8, top 6 |
| mutants caught | 85% / 70% | 90% / 90% | 93% / 100% | group 8, top 6 |

Placed cells, after the clock tree, hold and port buffers, taps and fill
apart, against the requirements' plan:

| level | planned | placed | run |
|---|---|---|---|
| partition | 28,000 | 24,248 | group 8 |
| top, own cells | 15,000 | 43,171 | top 6 |
| whole block | 127,000 | 140,163 | group 8, top 6 |

The top holds more than planned because every deskew word's flags, the
staging words and the SRAM inputs are flops, each SRAM input takes hold
padding, and the strip's long wires take about 19,000 repair buffers
(doc/plan.rst, "Cell counts"). Sign-off's own clock_skew_ns at the top
reads 89.0 ps over the top's registers of every clock.

The RTL is frozen at 6588959 (doc/plan.rst, "Freeze").

## Open items

signoff/pending lists each with its figure. In short:

- Outline about 2.1:1, not 2.5:1. Four floorplans were tried at global
  route (runs/top-floorplan.rst). At 2.5:1 the strip is 42 um high, and
  the cuts through the 28 um tall SRAMs carry more nets than they have
  horizontal tracks; SRAMs turned to free those tracks leave their pins
  out of the router's reach. A narrower partition-to-top word, an RTL
  change after the freeze, was not tried.
- Utilization after routing 54.0% at the top against 52%: the routed top
  holds 6.7% more cells than the strip was sized for, and at 52% the die
  would pass the 47,000 um2 goal.
- Thin hold at FF: +6.7 ps in the partition alone and +5.5 ps inside the
  partitions in flat shift-mode timing.
- The partition timing models carry shift-mode arcs only on the scan
  outputs (scripts/merge_scan_views.py), so flat timing stays the check of
  the partitions' shift paths from the top.
- Mutant survivors are listed with their reasons in
  runs/bench-mutant-survivors.rst; mutant 8 is caught only from a random
  start (make bench-random-start).
- The ECO stage runs on the routed databases and writes 7_eco.odb; sign-off
  reads the finish stage's files, so an ECO that changes anything must
  also write them.

## Building and testing

`bash .ci/run` is the test command. It runs the model tests, the sign-off
command on the bench, coverage and mutants of both levels (beside the
flow), synthesis of both levels, the partition's layout to GDS with its
equivalence proof, the early constraint checks of both levels, the bench's
reset runs from random starts, and the project's own floorplan, four-state,
scan-shift and clock-report checks, the partition views' merge and the
added-cell count, with their failure cases. `make signoff` rebuilds every
level from this checkout, runs the sign-off command on each and then the
own checks (`make own-checks`: floorplan targets on the routed layouts,
four-state, scan shift, flat timing, clock report). `make bench` runs the
bench in Verilator, `make bench-long` its two long runs, `make cut-lines`
the routing supply and demand across the top's strip, `make model` the
Murphi protocol models (outside CI), and `make repair-cells` sorts the
buffers, inverters and delay cells that the layout adds to the top by
stage, reason and net class (runs/top-repair-cells.rst). After a sign-off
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
| model/, murphi/ | Python reference model, Murphi protocol models |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing, finish and ECO scripts |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/ | sign-off configurations, locked limits and pending items |
| scripts/ | own checks: floorplan targets, four-state reset, scan shift, flat timing, Gray buses and clock trees; the bump feed points; the merge of the partition's shift-mode scan arcs into its views; the hand-off manifest and clock report excerpt; the cells that the layout adds after synthesis |
| doc/ | plan (the specification), interface, design review, integration notes |
| runs/ | run table, records and sign-off summaries |
