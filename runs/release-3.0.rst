Release 3.0
===========

Release 3.0 replaces release 2.0 as the tapeout base. Its top is laid out
again from RTL, because the aligner's hold limit on a held sync word
(25fac2c) changes the top's logic; ports, pins, outline and partition
places are release 2.0's. The partition's netlist, DEF and GDS are the same
as release 2.0's, byte for byte: its only RTL change since (a41d6db) is in
simulation checks that synthesis does not see. The bench gained the held
sync word and test-mode cases and builds in about two minutes
(runs/bench-build.rst). The faults mended since release 2.0 are in
runs/aligner-hold-limit.rst. A fresh clone holds no tags, so releases are
named here by commit.

How it was built
----------------

A clean clone of 11a41bc beside the locked limits, with an empty build
folder, ran ``make signoff THREADS=8``: synthesis and layout of both
levels, the sign-off command on the partition (group 17) and then on the
top (top 15), and the own checks. It took 4,639 s (77 min) and exited 0.
The same checkout then ran ``signoff run --release`` on the partition
(1,505 s) and on the top (2,054 s), each in a folder of its own, ``make
handoff`` (26 files, commit 11a41bc, clean tree, both levels SIGNOFF PASS
with their 39 and 44 signed inputs unchanged) and ``make clock-excerpt``,
whose runs/handoff-clock-report.txt is the same as the one committed
before, and the release checkout was tagged v3.0 at 11a41bc.

The layouts equal those of the development build at cf12458, which group
16 and top 14 judged: the synthesized netlists, final DEF and GDS of both
levels have the same checksums, and every figure of the sign-off runs is
the same. The flow repeats exactly at eight threads.

Sign-off
--------

====================================  ================================================
run                                   verdict
====================================  ================================================
group 17 (make signoff)               SIGNOFF PASS, 28 passed, 6 not applicable
top 15 (make signoff)                 SIGNOFF PASS, 30 passed, 4 not applicable
partition, --release                  SIGNOFF PASS, 28 passed, 6 not applicable
top, --release                        SIGNOFF PASS, 30 passed, 4 not applicable
====================================  ================================================

The summary lines are in runs/group-signoff-17.txt and
runs/top-signoff-15.txt. signoff/pending is empty, and record passed at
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
                                            spares 657 cells, 17.6 um farthest (SerDes
                                            band 15.6 um), 51 spare flops on 2 clocks
four-state, both synthesized netlists       pass, no control output unknown from 320 and
                                            380 ns; the netlists hold no spare cell
scan shift, both routed netlists            12 of 12 and 60 of 60 chains; 26 and 51 spare
                                            flops off the chains with SE, SI and D tied
flat timing, both levels linked             pass in every corner and mode: +41.9 ps setup
                                            at SS, +8.9 ps hold at FF, +6.4 ps inside the
                                            partitions in shift mode
clock report, SS and FF                     38 passed at each: core_clk skew 59.4 and
                                            50.4 ps, insertion 387.9 and 224.9 ps
==========================================  ==================================================

Figures
-------

The README's table holds the figures of group 17, top 15 and the own
checks. Against release 2.0 (top 13) the top gains 4.3 ps of setup at SS
(+40.8 ps) and 0.3 ps of hold at FF (+8.9 ps), its core_clk skew falls from
75.9 to 59.4 ps at SS, and it has 728 fewer function and repair cells
(29,517) and 13 more spare cells (657).
