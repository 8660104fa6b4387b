Top grid redraw
===============

The top's first whole sign-off run (f73dab6) found 1,994 judged DRC markers,
all on its power grid. We redrew the grid (0cf72a1) and the second run
(runs/top-signoff-2.txt) found none.

Cause
-----

- M6.W.2 (1,641 markers, M6 at most 0.64 um tall). Each M5 to M8 via stack
  lands a pad on M6 as tall as the M8 strap, which was 1.44 um.
- V7.M7.EN.1 (300). The stack's V7 array filled the 1.44 um strap to within
  2 nm of its ends, so the end cuts relied on the side enclosure alone,
  which sat at the rule's 11 nm.
- M9.W.5 (53, M9 at most 2 um wide). The 16 um bump pads were drawn on M9.
  They also hid a slip: pdngen takes a strap's offset as its centre, so the
  4.8 um straps sat half a width west of where the pads' feed points
  assumed, and the middle strap of each group was dropped.

Fix
---

- M8 straps of 0.576 um at the same 2.5 um pitch. The M6 pads are 0.52 um
  tall and the V7 arrays keep 38 nm at their ends.
- No drawn pads. Each bump column has five 1.6 um M9 straps at a 4 um pitch
  (pdngen dropped every other strap at 3.2 um), with the offsets given as
  centres. The sign-off feed points sit on each strap under the 16 um pad,
  written by scripts/bump_sources.py.

=====================  ==================  ==================
figure                 first grid          redrawn grid
=====================  ==================  ==================
judged DRC markers     1,994               0
M6 rows under stacks   58%                 21%
IR drop, worst rail    1.199% (VSS)        1.786% (VSS)
top setup / hold       +31.9 / +7.7 ps     +28.5 / +8.5 ps
=====================  ==================  ==================

The IR figure of the redrawn grid comes from the run with the partitions'
own power counted (2ca7924); an earlier ir-only run read 1.09% because the
re-merged partition GDS had no run of its own, and its power was left out.
The narrower M8 costs 0.6% of drop and leaves 0.21% to the 2.0% limit. The
worst point is in partition u_group_0, whose M5 straps meet an M8 strap of
their net every 5 um.

The same run's verdict was FAIL on two further items. levels failed because
the partition's GDS had been merged again since its run, with new time
stamps; both merges now write none, and the partition's run 6 (2ca7924)
judged the current file. record failed on the figures that the grid and the
partitions' power changed, which the next recorded run takes up.
