Scan outputs of the partition views in shift mode
=================================================

Commits 595afc9 (views), 81a70bf (pending list); top sign-off run 5.

What was open
-------------

The top's fourth sign-off run (6588959) passed every judged check except
``constrained``: in shift mode, scan_out[12..59], the four partitions'
scan outputs taken to the top's ports, had no arriving path. Each
partition's timing view was written in functional mode, where test_mode is
0 and the AND gate in front of each scan output holds it at 0, so the
view had no arc on those pins. The sign-off configuration takes one view a
corner for a hardened block, not one a mode.

Change
------

Each corner now gets two views of the routed partition, each written in a
session with that corner alone: one with the functional constraints, one
with the shift constraints (scan_clk on the core_clk pin). The arcs of the
12 scan outputs in the shift view (from core_clk, about 185 to 214 ps at
FF into the smallest load) are added to the functional view, with their
table templates, by scripts/merge_scan_views.py; every other pin keeps the
functional view's timing. The top's functional constraints already held
the partitions' scan outputs at 0, as their gates do, so the added arcs
time shift mode only.

``make test-merge-views`` merges a two-pin stand-in pair and checks that the
arcs and their template arrive and that the constant marker is gone, and
sees the merge stop, writing nothing, on a shift view whose scan output has
no arc.

Runs
----

- The top's flow was rebuilt on the merged views (3.5 min at 8 threads).
  Its cells, 40,634, and setup, +35.5 ps at SS, match run 4 within the
  rebuild's noise; hold at FF is +8.49 ps (run 4: +8.51).
- ``signoff run --only constrained,slack,sdc,exceptions,electrical`` on that
  layout: all five pass, with 27,827 timed endpoints (48 more than run 4),
  and the command noted that nothing failed under the pending row any more.
- Whole sign-off run 5 at 81a70bf, with the row removed: SIGNOFF PASS,
  28 checks passed (runs/top-signoff-5.txt, recorded in runs/signoff.csv).
  The partition's layout and GDS are those of its run 7 (6588959), which the
  levels check read.
- Flat timing on the rebuilt top (make flat-timing): SS func setup +36.1 ps,
  FF hold +8.8 ps at the top and +10.4 ps inside the partitions, all four
  mode and corner runs pass. Clock report: core_clk 378.5 ps insertion and
  25.4 ps skew at SS, 38 of 38 items at SS and FF. Scan shift: 60 of 60
  chains of the top and partitions.
