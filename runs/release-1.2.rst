Release 1.2
===========

Release 1.2 is commit 27df694, tagged v1.2. It is release 1.1 with the
lane-loss registers (LANES_LOST and ALIGN_LOST) added to the top as an ECO
on release 1.1's signed top (runs/eco-lanes-lost.rst). The partition, its
views and the frozen RTL, bench, constraints and flow are those of release
1.1 (cde262c), and make rebuilds release 1.1's top unchanged before the
ECO. The commits after 27df694 change only records and documents.

27df694 was checked out clean beside the locked limits and testbench, so
that the lock comparison ran, and ``make signoff THREADS=8`` ran in 75
minutes: synthesis of both levels and of the patched RTL, the partition's
layout and views, release 1.1's top, the ECO on it, the sign-off command
on the partition, the top and the ECO'd top, and the own checks on all
three layouts. The flow repeats exactly at a fixed thread count, so every
layout and figure equals those of the development runs (group 10, top 8,
ECO sign-off 1).

Sign-off
--------

==========  ====================  =======================================================
level       verdict               main figures (runs/group-signoff-12.txt,
                                  top-signoff-10.txt, eco-signoff-2.txt)
==========  ====================  =======================================================
partition   SIGNOFF PASS, 28      setup +80.3 ps SS, hold +6.9 ps FF, IR 0.221%,
            passed                11.8 mW, die 7,759.8 um2
top, 1.1    SIGNOFF PASS, 30      setup +41.4 ps SS, hold +8.3 ps FF, IR 1.505%
            passed                (estimate), 104.8 mW, die 46,924.8 um2
ECO'd top   SIGNOFF OPEN, 30      setup +15.3 ps SS, hold +5.5 ps FF (func and shift),
            passed, goals open    IR 1.505% (estimate), 104.9 mW; frozen: 375 cells
                                  added, 0 removed, 11 resized, 0 moved, 4,613 nets
                                  rerouted
==========  ====================  =======================================================

All three runs compared the lock and the recorded figures (record 16 of 16
each). The ECO'd top's only open item is its own goal of at most 800
rerouted nets (signoff/pending): the detailed router also lays again the
neighbours of the patch's nets. Its equiv and rtl checks passed against the
resynthesized netlist and the patched RTL, and frozen passed on ports, pins,
pin order, outline, placement and the clock tree.

``signoff run --release`` on the same build: partition SIGNOFF PASS (28
passed), top SIGNOFF PASS (30 passed), ECO'd top SIGNOFF FAIL (30 passed,
goals failed), because the release bars allow no open item and the
nets-rerouted goal is one.

Own checks
----------

==============================  ===========================================================
check                           result on the same layouts
==============================  ===========================================================
floorplan, partition            8 of 8 pass, utilization 56.8%
floorplan, top 1.1 / ECO'd      8 of 8 pass each; utilization 44.5% / 44.7% after
                                routing, widest plain channel 11.88 um
four-state                      pass at both levels and on the ECO's netlist
scan shift                      pass: 12 partition chains; 60 chains through the top,
                                for release 1.1 and for the ECO'd top (longest 496)
flat timing                     pass. Release 1.1: setup +32.5 ps SS, hold +8.6 ps FF.
                                ECO'd top: setup +9.3 ps SS, hold +6.8 ps FF (func),
                                +4.0 ps FF inside the partitions (shift)
Gray buses and clock trees      38 of 38 at SS and FF on each. core_clk skew 97.5 ps
                                (1.1) and 100.0 ps (ECO'd) at SS against 100 ps
equivalence, ECO'd top          the routed netlist proved equal to the patched RTL
==============================  ===========================================================

CI (.ci/run, with the ECO's bench beside the others) passed on d23c60d, a
records-only commit after 27df694, from a clean clone with an empty home
folder in 10 minutes 24 seconds.

Hand-off
--------

``make handoff`` on the same build wrote 24 files to build/handoff/, the
top's views from the ECO'd top, with manifest.json naming commit 27df694
(clean tree) and the three verdicts: partition and top 1.1 SIGNOFF PASS,
ECO'd top SIGNOFF OPEN, each with its signed inputs unchanged.
