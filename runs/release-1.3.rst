Release 1.3
===========

Release 1.3 is commit 5bef90d. It is release 1.2 with the lane-loss ECO
routed again on held wiring (runs/eco-held-route.rst): same RTL patch,
bench patch (with the register test's fix for 0x007) and netlist patch, new
placement rules, hold padding and routing of the ECO. The partition, its
views and the frozen RTL, bench, constraints and flow are those of release
1.1 (cde262c), and make rebuilds release 1.1's top unchanged before the
ECO. Release 1.2 stays recorded at 27df694 (runs/release-1.2.rst). A fresh
clone holds no tags, so releases are named here by commit; the release
checkout was tagged v1.3.

How it was built
----------------

A clean clone beside the locked limits and testbench, with an empty build
folder, was brought up in steps while the ECO's routing was finished,
because a whole ``make signoff`` takes about 75 minutes:

- At a25e23b, ``make signoff-top THREADS=8`` (48 minutes) built both levels
  and ran the sign-off command on the partition and on release 1.1's top,
  and ``signoff run --release`` ran on both. None of the files that build
  or judge the partition or release 1.1's top changed between a25e23b and
  5bef90d (``git diff a25e23b 5bef90d`` touches eco/, flow/ilkn_rx_eco/,
  signoff/ilkn_rx_eco.toml, signoff/pending, scripts/def_splice.py,
  scripts/net_caps.py, tests/cases/splice/, the Makefile's splice test,
  tools/README.rst, documents and records).
- At 002269d the same checkout ran ``make final-eco THREADS=8`` and ``make
  own-checks`` (partition and release 1.1's top). At b0e6709, whose only
  change to the build is the slew swap of the ECO's finish stage, it ran
  the finish stage again, the ECO's sign-off (ECO sign-off 3) and ``make
  own-checks-eco eco-standing``. Sign-off 3 failed only its record, whose
  figures had moved with the new routing; they were renewed with
  ``--record`` on the same build and committed.
- At 5bef90d, which changes only records after b0e6709, the checkout ran
  ``signoff run --release`` on the ECO'd top, the ECO's sign-off again
  (ECO sign-off 4) and ``make handoff``.

Sign-off
--------

==========  ======================  =======================================================
level       verdict                 main figures (runs/group-signoff-13.txt,
                                    top-signoff-11.txt, eco-signoff-3.txt, eco-signoff-4.txt)
==========  ======================  =======================================================
partition   SIGNOFF PASS, 28        setup +80.3 ps SS, hold +6.9 ps FF, IR 0.221%,
            passed                  11.8 mW, die 7,759.8 um2
top, 1.1    SIGNOFF PASS, 30        setup +41.4 ps SS, hold +8.3 ps FF, IR 1.505%
            passed                  (estimate), 104.8 mW, die 46,924.8 um2
ECO'd top   SIGNOFF OPEN, 30        setup +32.6 ps SS, hold +5.6 ps FF (func and shift),
            passed, goals open      IR 1.505% (estimate), 104.9 mW; frozen: 356 cells
                                    added, 0 removed, 1 resized, 0 moved, 1,525 nets
                                    rerouted; layers V7, M8, V8, M9 unchanged
==========  ======================  =======================================================

The partition and top runs compared the lock and the recorded figures
(record 16 of 16 each). ECO sign-off 3 failed only its record, because
setup had moved by more than the record allows; with the figures renewed,
the ECO's runs at 5bef90d passed the record (16 of 16). The ECO'd top's
only open item is its own goal of at most 800 rerouted nets
(signoff/pending). Its frozen check passed on ports, pins, pin order,
outline, placement, the clock tree and the layers of the grid's top straps.

``signoff run --release``: partition SIGNOFF PASS (28 passed) and top
SIGNOFF PASS (30 passed) at a25e23b; ECO'd top SIGNOFF FAIL (30 passed,
goals failed) at 5bef90d, because the release bars allow no open item
and the rerouted-nets goal is one.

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
                                ECO'd top: setup +9.9 ps SS, hold +7.3 ps FF (func),
                                +5.8 ps FF inside the partitions (shift)
Gray buses and clock trees      38 of 38 at SS and FF on each. core_clk skew 97.5 ps
                                (1.1) and 98.1 ps (ECO'd) at SS against 100 ps
equivalence, ECO'd top          the routed netlist proved equal to the patched RTL
standing paths                  setup at SS +23.3 ps against +32.5 ps on release 1.1,
                                hold at FF +8.9 ps on both (flow's extraction)
==============================  ===========================================================

Hand-off
--------

``make handoff`` in the release checkout at 5bef90d wrote 24 files to
build/handoff/, the top's views from the ECO'd top, with manifest.json
naming commit 5bef90d (clean tree) and the three verdicts: partition and
top 1.1 SIGNOFF PASS, ECO'd top SIGNOFF OPEN (ECO sign-off 4), each with
its signed inputs unchanged (39, 44 and 45).
