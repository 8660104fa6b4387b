# Threadfin-ILKN

Threadfin-ILKN is the receive side of a 24-lane Interlaken port in ASAP7. Each
lane's SerDes word (32 bits at 805.664 MHz) passes a 32-to-67 gearbox with
block lock, a frame-synchronous descrambler and a meta-frame checker, then an
elastic buffer into the 1.2 GHz core clock. Four hardened partitions
(`ilkn_lane_group`, six lanes each) sit side by side along the south edge. The
top (`ilkn_rx`) deskews the lanes in twelve SRAM FIFOs, aligns them on the
sync word and sends the stream north as 8 words of 64 bits per valid cycle.

![top layout, M3 to M5 and M7](doc/layout.png)

**Status: not signed off.** The partition `ilkn_lane_group` has SIGNOFF PASS
(run 5, commit f73dab6). The top's first whole sign-off run (f73dab6) ends in
SIGNOFF FAIL on one constraint item, since mended in the SDC (the following
`--only sdc,constrained,exceptions` run passes sdc and exceptions, summary in
runs/top-sdc-check.txt), and leaves DRC on its power grid and three items of
the checks open (below).

## Targets and results

Each figure names its run; runs/runs.rst lists every run with its commit.
"group 5" is the partition's sign-off run 5 (f73dab6), "top flow" the top's
routed flow report (f73dab6), "clock report" the project's Gray-bus and
clock-tree report on those layouts, "top 1" the top's sign-off run (f73dab6;
summary in runs/top-signoff-1.txt).

| target | bar | partition | top | run |
|---|---|---|---|---|
| setup slack, func, SS / TT / FF | >= 0 | +74.1 / +182.2 / +206.5 ps | +31.9 / +183.0 / +221.0 ps | group 5, top 1 |
| hold slack, func, SS / TT / FF | >= 0 | +25.3 / +13.1 / +4.1 ps | +25.2 / +15.1 / +7.7 ps | group 5, top 1 |
| shift mode, setup / hold, worst corner | >= 0 | +168.9 / +4.0 ps | +595.2 / +7.7 ps | group 5, top 1 |
| setup uncertainty 3%, hold 8 ps, 5% OCV | in the SDC | sdc check passes | early sdc check passes | group 5, CI early run |
| core_clk insertion / skew, top and partitions | <= 595 / 100 ps | 177.5 ps mean | 365.5 ps / 25.5 ps at SS | clock report |
| power, workload at TT | estimate 80-120 mW | 11.6 mW | 104.6 mW in all (SRAMs 84.9) | group 5, top 1 |
| rx_clk insertion from the pin / skew | <= 350 / 80 ps | 178.6 / 48.3 ps worst lane (SS) | n/a | clock report |
| Gray buses: spread / delay to first stage | <= 250 / 600 ps | 14.4 / 205.0 ps worst (SS) | n/a | clock report |
| utilization | 58% / 52% | 57.3% | 35% (see open items) | group 5, top flow |
| routing layers | M1-M5 / M1-M7, power M8-M9 | M2-M5 | M1-M7, power M8-M9 | group 5, top flow |
| static IR drop | 0.5% / 2.0% | 0.443% | 1.199% (SRAMs' typical view: estimate) | group 5, top 1 |
| DRC, LVS, router | clean | 0 judged markers, pass, 0 | 1,994 DRC markers on the grid, LVS pass, 0 | group 5, top 1 |
| SLVT share | <= 35% | 0% (RVT and LVT only) | 0% | synthesis |
| line rate, sustained workload | >= 99.5% | 100.000 | 100.000 | bench |
| mutants caught | 26/30, 14/20 | 26/30, 18/20 | 28/30, 19/20 | group 5, bench mutant run |

RTL freeze is proposed at e43159c, with the outline of the plan ("Proposed
freeze"): partition 77.76 x 99.36 um, die 311.04 x 158.22 um.

## Open items

signoff/pending lists each with its figure. In short:

- The top's power grid breaks three DRC rules that stock blocks do not: the
  M6 landing pads of its via stacks are wider than M6 allows across its
  direction (1,641 markers), its 4.8 um M9 straps exceed the M9 width limit
  of 2 um (53) and V7 enclosure (300). The grid must be redrawn.
- The top's north strip is sized at 35%, because routing overflowed at 52%,
  45% and 40%. The outline is therefore 311.04 x 158.22 um (about 2:1, not
  2.5:1), and the band between the partitions and the SRAMs is 30 um wide,
  over the 12 um limit for plain channels.
- Three items of the top stay open as faults of the sign-off checks on the
  abutted SerDes nets and on a hardened block's single functional view
  (reasons starting with "tool:"), with the partition's own passing checks
  standing in.
- Flat timing across the levels and a scan shift simulation through the
  stitched chains have not run.
- Sign-off's clock_skew_ns at the top reads 103 ps over the top's own
  registers of all clocks; the clock report gives 25.5 ps for core_clk
  across the top, the SRAMs and the partitions.
- The locked limits plan 56,000 cells a partition and 30,000 at the top, twice
  the requirements' 28,000 and 15,000. Synthesis gives 22,866 and 21,292.

## Building and testing

`bash .ci/run` is the test command. It runs the model tests, the sign-off
command on the bench and mutants, synthesis and placement of the partition
with its equivalence proof, the early constraint checks of both levels, and
the project's own floorplan, four-state, scan and clock-report checks with
their failure cases. `make signoff` rebuilds every level from this checkout
and runs the sign-off command and the clock report; `make bench` runs the
bench in Verilator; `make model` runs the Murphi protocol models (outside
CI).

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
| scripts/ | own checks: floorplan targets, four-state reset, scan shift, Gray buses and clock trees |
| doc/ | plan (the specification), interface, design review, integration notes |
| runs/ | run table, records and sign-off summaries |
