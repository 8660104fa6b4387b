Release 1.1
===========

Release 1.1 is commit cde262c, tagged v1.1. It was checked out clean beside
the locked limits and testbench, so that the lock comparison ran, and
``make signoff THREADS=8`` rebuilt both levels from it in 49 minutes:
synthesis, the partition's layout and views, the top's layout and GDS, the
sign-off command on each level, then the project's own checks. The layouts
and every recorded figure equal those of runs group 10 and top 8, since
the flow repeats exactly at a fixed thread count. The commits after
cde262c change only records and documents. Release 1.0 was commit 313766c
(runs/release-1.0.rst).

What changed from release 1.0: the repairs no longer buffer against
crosstalk, the SRAMs have a clock branch of their own and a tie cell each,
the partitions' lane outputs are budgeted at 13 fF, the ECO stage comes
before the finish stage, and the partitions (85.536 x 90.72 um) and the
top (342.792 x 136.89 um) take the 2.5:1 outline. The RTL is unchanged
(frozen at 6588959).

Sign-off
--------

=========  ====================  ======================================================
level      verdict               main figures (runs/group-signoff-11.txt, top-signoff-9.txt)
=========  ====================  ======================================================
partition  SIGNOFF PASS, 28      setup +80.3 ps SS, hold +6.9 ps FF, IR 0.221%,
           passed                11.8 mW, 24,346 placed cells, die 7,759.8 um2
top        SIGNOFF PASS, 30      setup +41.4 ps SS, hold +8.3 ps FF, IR 1.505%
           passed                (estimate), 104.8 mW, 27,965 placed cells,
                                 die 46,924.8 um2 (342.792 x 136.89 um, 2.504:1)
=========  ====================  ======================================================

Both runs compared the lock (limits, testbench and the bench's cases) and
the recorded figures (record 16 of 16).

Own checks
----------

==============================  ===========================================================
check                           result on the same layouts
==============================  ===========================================================
floorplan, partition (final)    8 of 8 pass, utilization 56.8%
floorplan, top (final)          8 of 8 pass, utilization 44.5% after routing, widest plain
                                channel 11.88 um
four-state                      pass at both levels
scan shift                      pass, 12 partition chains and 60 chains through the top
flat timing                     pass: setup +32.5 ps SS, hold +8.6 ps FF (func) and +4.2 ps
                                FF (shift, inside the partitions)
Gray buses and clock trees      38 of 38 at SS and at FF; core_clk skew 97.5 ps at SS
                                against 100 ps (runs/handoff-clock-report.txt)
==============================  ===========================================================

CI (.ci/run) passed on 5ca8992, a documents-only commit after cde262c,
from a clean clone with an empty home folder in 13 minutes 25 seconds.

Hand-off
--------

``make handoff`` on the same build wrote 24 files to build/handoff/ with
manifest.json and SHA256SUMS: commit cde262c, tree clean, both levels
SIGNOFF PASS, 39 and 44 signed inputs unchanged since their runs.

Release bars
------------

``signoff run --release`` on each level, on the same build:

=========  ==================================================
level      verdict
=========  ==================================================
partition  SIGNOFF PASS, 28 passed, release bars met
top        SIGNOFF PASS, 30 passed, release bars met
=========  ==================================================

signoff/pending is empty at the release. Noted, not open: the core_clk
skew across both levels is 97.5 ps at SS against its 100 ps cap, and the
cut lines through six SRAMs stand over the 0.90 that the plan had set
before a layout run (the layout routes with no violation).
