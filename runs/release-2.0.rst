Release 2.0
===========

Release 2.0 is the next tapeout base: the lane-loss registers in the RTL,
spare cells in both levels, and both levels rebuilt from RTL with release
1.1's outline, pins and partition places (runs/base-2.0.rst). Release 1.3
(5bef90d) carried the same registers as an ECO and stays recorded in
runs/release-1.3.rst. A fresh clone holds no tags, so releases are named
here by commit; the release checkout was tagged v2.0 at 63a6bba.

How it was built
----------------

A clean clone beside the locked limits and testbench, with an empty build
folder, ran ``make signoff THREADS=8`` at b9f9871: synthesis and layout of
both levels, the sign-off command on the partition (group 15) and then on
the top (top 13), and the own checks. Before the top's run reached its
record check, the checkout took 3b6812a and 63a6bba, which renew the top's
recorded figures (runs/signoff.csv) and change documents and the
spare-table rule only; no file that builds or judges a layout changed.
``make signoff`` took 45 minutes and exited 0. The same checkout then ran
``signoff run --release`` on the partition and on the top, each in a folder
of its own, ``make handoff`` (26 files, commit 63a6bba, clean tree, both
levels SIGNOFF PASS with their signed inputs unchanged) and ``make
clock-excerpt`` (runs/handoff-clock-report.txt).

Sign-off
--------

====================================  ================================================
run                                   verdict
====================================  ================================================
group 15 (make signoff)               SIGNOFF PASS, 28 passed, 6 not applicable
top 13 (make signoff)                 SIGNOFF PASS, 30 passed, 4 not applicable
partition, --release                  SIGNOFF PASS, 28 passed
top, --release                        SIGNOFF PASS, 30 passed
====================================  ================================================

The summary lines are in runs/group-signoff-15.txt and
runs/top-signoff-13.txt. signoff/pending is empty, and record passed at
both levels against runs/signoff.csv.

Own checks
----------

``make own-checks`` ran inside ``make signoff`` and every check passed:

==========================================  ==================================================
check                                       result
==========================================  ==================================================
floorplan, partition (routed)               11 passed: utilization 57.3%, spares 286 cells,
                                            13.3 um farthest, 26 spare flops on 7 clocks
floorplan, top (routed)                     11 passed: utilization 46.0%, channels 11.88 um,
                                            spares 644 cells, 18.0 um farthest (SerDes
                                            band 15.7 um), 50 spare flops on 2 clocks
four-state, both synthesized netlists       pass, no control output unknown from 320 and
                                            380 ns; the netlists hold no spare cell
scan shift, both routed netlists            12 of 12 and 60 of 60 chains; 26 and 50 spare
                                            flops off the chains with SE, SI and D tied
flat timing, both levels linked             pass in every corner and mode: +38.0 ps setup
                                            at SS, +9.1 ps hold at FF, +7.2 ps inside the
                                            partitions in shift mode
clock report, SS and FF                     38 passed at each: skew 75.9 and 60.4 ps
==========================================  ==================================================

The spares in the final-netlist runs
-------------------------------------

- Scan shift: 26 spare flops in the partition and 50 at the top stay off
  the chains with scan enable, scan input and data tied and QN open, and
  260 and 594 spare gates are present; every chain shifts through.
- Gate simulation: the sign-off command's flattened netlists carry the 286
  and 644 spare cells (26 and 50 flops, each a register whose inputs are
  constant); nothing reads their outputs, and all 24 runs pass at each
  level.
- Equivalence: the points that only the final netlist holds are the scan
  lockup latches (12 in the partition, 2 at the top). No spare cell is
  among them, because no compared output or register reads a spare.
- Four-state runs read the synthesized netlists, which hold no spare.

Figures
-------

The README's table holds the figures of group 15, top 13 and the own
checks. The layouts are the same as those of the development build at
7bed3ab, which gave the same figures (group 14, top 12): the flow repeats
exactly at eight threads.
