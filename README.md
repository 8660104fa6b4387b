# Threadfin-ILKN

Threadfin-ILKN is the receive side of a 24-lane Interlaken port in ASAP7. Each
lane's SerDes word (32 bits at 805.664 MHz) passes a 32-to-67 gearbox with
block lock, a frame-synchronous descrambler and a meta-frame checker, then an
elastic buffer into the 1.2 GHz core clock. Four hardened partitions
(`ilkn_lane_group`, six lanes each) sit side by side along the south edge. The
top (`ilkn_rx`) deskews the lanes in twelve SRAM FIFOs, aligns them on the
sync word and sends the stream north as 8 words of 64 bits per valid cycle.

![top layout, M3 to M5 and M7, as signed in run 5 (81a70bf)](doc/layout.png)

**Status: SIGNOFF PASS on both levels.** The partition `ilkn_lane_group`
has SIGNOFF PASS (run 7, commit 6588959) and the top `ilkn_rx` has SIGNOFF
PASS (run 5, commit 81a70bf, on that partition's layout); both runs are
recorded in runs/signoff.csv, with summaries in runs/group-signoff-7.txt and
runs/top-signoff-5.txt. Flat timing across the levels and the scan shift
through every stitched chain pass on the same layouts. Three targets of the
requirements that the sign-off command does not judge stay open (below):
the top's channel width and aspect ratio, and the cell counts of the locked
limits.

## Targets and results

Each figure names its run; runs/runs.rst lists every run with its commit.
"group 7" is the partition's sign-off run 7 (6588959), "top 5" the top's
fifth whole sign-off run (81a70bf), "flow" the final reports of the same
layouts, "flat" the project's flat timing and "clock report" its
Gray-bus and clock-tree report on those layouts (both run at 595afc9, whose
layouts run 5 signed). Sign-off's own clock_skew_ns at the top reads
105.9 ps over the top's registers of every clock.

| target | bar | partition | top | run |
|---|---|---|---|---|
| setup slack, func, SS / TT / FF | >= 0 | +51.5 / +174.3 / +198.6 ps | +35.5 / +148.8 / +211.0 ps | group 7, top 5 |
| hold slack, func, SS / TT / FF | >= 0 | +30.5 / +18.6 / +9.5 ps | +26.9 / +15.2 / +8.5 ps | group 7, top 5 |
| shift mode, setup / hold, worst corner | >= 0 | +148.8 / +9.5 ps | +595.9 / +8.5 ps | group 7, top 5 |
| flat timing, both levels linked, setup SS / hold FF | >= 0 | +46.5 / +10.4 ps inside the partitions | +36.1 / +8.8 ps | flat |
| setup uncertainty 3%, hold 8 ps, 5% OCV | in the SDC | sdc check passes | sdc check passes | group 7, top 5 |
| core_clk insertion / skew, top and partitions | <= 595 / 100 ps | 200.3 ps latency | 378.5 / 25.4 ps (SS) | group 7, clock report |
| rx_clk insertion from the pin / skew | <= 350 / 80 ps | 190.3 / 48.8 ps worst lane (SS) | n/a | clock report |
| Gray buses: spread / delay to first stage | <= 250 / 600 ps | 25.9 / 258.3 ps worst (SS) | n/a | clock report |
| power, workload at TT | estimate 80-120 mW | 11.6 mW | 105.4 mW (partitions 4 x 11.6) | group 7, top 5 |
| utilization | 58% / 52% | 57.3% | 35% (see open items) | group 7, flow |
| routing layers | M1-M5 / M1-M7, power M8-M9 | M2-M5 | M1-M7, power M8-M9 | group 7, top 5 |
| static IR drop | 0.5% / 2.0% | 0.401% | 1.598% VSS (SRAMs' typical view: estimate) | group 7, top 5 |
| DRC, LVS, router | clean | 0 judged markers, pass, 0 | 0 judged markers, pass, 0 | group 7, top 5 |
| scan chains shifted through | every chain | 12 of 12 | 60 of 60 (partitions' through the top's ports) | make scan-shift |
| SLVT share | <= 35% | 0% (RVT and LVT only) | 0% | synthesis |
| line rate, sustained workload | >= 99.5% | 100.000 | 100.000 | bench |
| mutants caught | 26/30, 14/20 | 27/30, 18/20 | 28/30, 20/20 | group 7, top 5 |

RTL freeze is proposed at 6588959, with the outline of the plan ("Proposed
freeze"): partition 77.76 x 99.36 um, die 311.04 x 161.46 um.

## Open items

signoff/pending lists each with its figure. In short:

- The top's north strip is sized at 35%, because global routing overflowed
  at the partitions' north edge with the strip at 52%, 45% and 40%, and again
  at 52% and 45% with the redrawn grid. The outline is therefore 311.04 x
  161.46 um (about 1.9:1, not 2.5:1), and the band between the partitions
  and the SRAMs is 29 um wide, over the 12 um limit for plain channels.
- The sign-off command takes one timing view a corner for a hardened block.
  Each partition view is therefore the functional view with the scan
  outputs' arcs taken from a shift-mode view of the same corner
  (scripts/merge_scan_views.py, runs/top-scan-out-views.rst); other pins
  carry no shift-mode arcs of their own, so flat timing (make flat-timing)
  stays the check of the partitions' shift paths from the top.
- The top's IR drop of 1.60% leaves 0.40% to its 2.0% limit. The narrow M8
  straps that the M6 width rule calls for raised it from 1.20%.
- The locked limits plan 56,000 cells a partition and 30,000 at the top, twice
  the requirements' 28,000 and 15,000. Synthesis gives 22,960 and 21,276.
- Not run in the bench's twelve runs: saturation (66 s, passes by hand) and
  MF_LENGTH 8192. Mutant survivors with no effect at the ports under the
  specification are listed in runs/bench-mutant-survivors.rst.
- The ECO stage runs on the routed databases and had nothing to fix; sign-off
  reads the finish stage's files, so an ECO that changes anything must also
  write them.

## Building and testing

`bash .ci/run` is the test command. It runs the model tests, the sign-off
command on the bench and mutants, synthesis of both levels, the partition's
layout to GDS with its equivalence proof, the early constraint checks of both
levels, and the project's own floorplan, four-state, scan-shift and
clock-report checks and the partition views' merge, with their failure cases. `make scan-shift` and
`make flat-timing` run the scan shift and flat timing on the routed layouts
of both levels. `make signoff` rebuilds every level from this checkout and
runs the sign-off command and the clock report; `make bench` runs the bench
in Verilator; `make model` runs the Murphi protocol models (outside CI).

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
| scripts/ | own checks: floorplan targets, four-state reset, scan shift, flat timing, Gray buses and clock trees; the bump feed points; the merge of the partition's shift-mode scan arcs into its views |
| doc/ | plan (the specification), interface, design review, integration notes |
| runs/ | run table, records and sign-off summaries |
