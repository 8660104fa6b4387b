Release 1.0
===========

Release 1.0 is commit 313766c, tagged v1.0. It was checked out clean beside
the locked limits, so that the lock comparison ran, and ``make signoff
THREADS=8`` rebuilt both levels from it in 48 minutes: synthesis, the
partition's layout and views, the top's layout and GDS, the sign-off
command on each level, then the project's own checks. The layouts and
every recorded figure equal those of runs group 8 and top 6, since the
flow repeats exactly at a fixed thread count.

Sign-off
--------

=========  ====================  ======================================================
level      verdict               main figures (runs/group-signoff-9.txt, top-signoff-7.txt)
=========  ====================  ======================================================
partition  SIGNOFF PASS, 28       setup +93.8 ps SS, hold +6.7 ps FF, IR 0.329%,
           passed                 11.7 mW, 24,248 placed cells, die 7,726.2 um2
top        SIGNOFF PASS, 30       setup +24.4 ps SS, hold +8.8 ps FF, IR 1.631%
           passed                 (estimate), 106.5 mW, die 46,790.6 um2
=========  ====================  ======================================================

Both runs compared the lock and the recorded figures (record 16 of 16).

Own checks
----------

==============================  ===========================================================
check                           result on the same layouts
==============================  ===========================================================
floorplan, partition (final)    8 of 8 pass, utilization 57.1%
floorplan, top (final)          7 of 8 pass; utilization 54.0% against 52% fails (pending)
four-state                      pass at both levels
scan shift                      pass, 12 partition chains and 60 chains through the top
flat timing                     pass: setup +22.9 ps SS, hold +7.7 ps FF (func) and +5.5 ps
                                FF (shift, inside the partitions)
Gray buses and clock trees      38 of 38 at SS and at FF (runs/handoff-clock-report.txt)
==============================  ===========================================================

``make signoff`` therefore ends with a failure of its own checks, on the
top's utilization alone.

Hand-off
--------

``make handoff`` on the same build wrote 24 files to build/handoff/ with
manifest.json and SHA256SUMS: commit 313766c, tree clean, both levels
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

The release bars judge the sign-off command's own checks. The two open
items below are the project's own rows of signoff/pending, which the
command does not judge.

Open at the release (signoff/pending): the top's outline, about 2.1:1
against about 2.5:1, and its utilization after routing, 54.0% against 52%.
