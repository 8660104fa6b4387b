Aligner hold limit, partition checks in test mode, crossing reasons
=================================================================

Three faults of release 2.0, seen at the top's ports and in its
constraints, were mended in RTL and constraint comments and laid out once,
as a new run of both levels from RTL. No ECO was made.

Held sync word
--------------

While hunting, a lane held a sync word at the head of its deskew FIFO until
the FIFO filled, and the flush on a full FIFO dropped the word that met it.
That bound works only while a lane passes a word in nearly every block. A
meta-frame may carry skip words at any position from 3 to L-2, so a lane can
pass as few as one word a meta-frame, and a lane whose rx_clk stops passes
none. The bench showed three outcomes at the ports:

- rows of two meta-frames after a LANE_ENABLE write, with 5 words a
  meta-frame (lane 0 aligned on meta-frame k+4 beside the others' k),
  counted nowhere;
- rows of three meta-frames after a lane's rx_clk stopped with a sync word
  in its FIFO;
- no alignment at all with 20 (or 31) words a meta-frame and lanes that lock
  a meta-frame apart, because a lane that fills behind sync word k drops
  k and k+1.

deskew_lane now limits how long a sync word is shown to the aligner while
hunting. A counter in lane_aligner gives a tick every 32 core cycles, each
lane counts ticks in a 3-bit age while it hunts with a sync word at its
head, stops showing the word after the fifth tick and flushes a cycle later,
so the aligner's cluster flags, which are a cycle old, never count a lane
that has been flushed. The word is shown for 129 to 160 cycles, after the
92-cycle skew window and before the next sync word can arrive (plan, "Hold
limit"). The word that meets a full FIFO while hunting is still dropped;
behind a held sync word it can no longer be a sync word, which the new
assertion sync_kept checks, and expired_not_counted checks that the lanes
still hunt in the cycle after a flush by the limit. The plan's hunting rules
now state one rule for that word.

Partition checks in test mode
-----------------------------

no_overflow (elastic buffer) and slip_apart (gearbox) armed at reset and
stayed armed in test mode, where every clock comes from scan_clk and the
write side can outrun the one-in-two read side. Both now hold off in test
mode and wait for a reset after it, as the top's checks do. The partition's
synthesized netlist is byte-identical to release 2.0's, and so are its
layout and GDS.

Crossing reasons
----------------

The partition's CROSSINGS comment and the flat branch of the top's
functional constraints now name the three qualified buses of every lane
(elastic buffer storage, diag_status, mf_length) and the 600 ps bound they
rely on, and the sign-off waiver reason for mf_length gives its load in
every rx_clk cycle of rx reset. No constraint changed.

Tests
-----

The egress scoreboard now checks every row for words of one meta-frame,
not only the first row after an alignment; all twelve runs passed that on
the previous RTL. Four cases went into existing runs, because the bench
has its twelve (plan, "Held sync words and test mode"). Each failed on the
RTL of release 2.0 and passes on the mended RTL, in Verilator and in the
simulator of tools/README.rst:

=====================  =========  ====================================================================
case                   run        failure on release 2.0's RTL
=====================  =========  ====================================================================
lock_order             review     ``egress_aligned did not rise within 2.0 meta-frames of the last
                                  lane coming up``
enable_held_sync       review     ``lane 1 aligned on frame 50, others on frame 53`` and ``row 0 after
                                  alignment holds frame 53 of lane 0 beside frame 50 of lane 1``
clock_stop_held_sync   overflow   ``lane 21 aligned on frame 21, others on frame 24``
shift_in_traffic       test_mode  ``Assertion failed in ilkn_rx_tb.dut.u_group_0.g_lane[0].u_lane.
                                  u_elastic_buffer.no_overflow``, exit 1
=====================  =========  ====================================================================

The stopped clock was first seen on lane 11, 4 blocks into a meta-frame.
The bench stops the latest lane (lane 21 at seed 1) 30 blocks
into the earliest lane's meta-frame, for exactly three meta-frames, so
that the lane keeps its lock and starts again about 30 ns after the
earliest lane is up. That lane then counts one SCRAM_ERRORS and one
CRC_ERRORS event, which the case does not check.

The twelve runs took 123 to 133 s together before the cases and about
4 s more after them, measured one after another on a loaded machine; the
sign-off command asks for 40 s, which the bench already missed (its note
on the runs' time; no check fails on it). make bench now compiles the
bench's long test function at -O0, since at -O1 and above it took most of
an hour to build.

Layout
------

The partition's RTL changed only in its checks, so synthesis gave the
same netlist and the flow the same DEF and GDS as release 2.0; group 16
signs that layout again with the new bench. The top was synthesized and
laid out from RTL with the same outline, pins, partition places and flow
settings. Synthesis gives 21,862 cells and 5,989 flops (release 2.0:
21,338 and 5,911); the hold limit is 78 of the flops.

=====================================  ==============  ==============
top (own checks on the routed layout)  release 2.0     this build
=====================================  ==============  ==============
setup at SS, func (sign-off)           +36.5 ps        +40.8 ps
hold at FF, func (sign-off)            +8.6 ps         +8.9 ps
alignment decision at SS (flow)        +102.9 ps       +101.3 ps
core_clk skew, SS / FF                 75.9 / 60.4 ps  59.4 / 50.4 ps
SRAM clock pins at SS                  304.2-344.9 ps  328.5-353.8 ps
setup repair cells                     2,385           862
hold cells                             3,454           3,525
function and repair cells              30,245          29,517
spare cells                            644 (55 grp.)   657 (56 grp.)
farthest cell from a spare group       18.0 um         17.6 um
utilization after routing              46.0%           46.0%
flat timing, setup SS / hold FF        +38.0 / +9.1    +41.9 / +8.9
flat hold inside the partitions (FF)   +7.2 ps         +6.4 ps
=====================================  ==============  ==============

The new netlist needed 1,523 fewer setup repair cells, and the clock tree
put the SRAM clock pins 24 ps later (their lead on the top's registers
fell from about 25 to 18 ps), which cut the skew across the levels, the
span from the earliest SRAM clock pin to the partitions' latest register,
by 16.5 ps. The hold cells stayed about where they were. The worst setup
path at SS again runs from a partition's lane_enable into
u_aligner.quiet[0], now from u_group_1 (release 2.0: u_group_0).

Sign-off
--------

Both whole runs were made in the development build of cf12458, each with
``--record``, and the own checks (make own-checks) passed on the same
layouts.

=====================  =============================  ==============================
run                    verdict                        main figures
=====================  =============================  ==============================
group 16               SIGNOFF PASS, 27 passed        setup +92.6 ps SS, hold +6.9 ps
                                                      FF, mutants 90% / 90%, IR
                                                      0.285%, 11.9 mW
top 14                 SIGNOFF PASS, 29 passed        setup +40.8 ps SS, hold +8.9 ps
                                                      FF, mutants 93% / 100%, IR
                                                      1.516% and 105.3 mW (estimates)
=====================  =============================  ==============================

From runs/top-signoff-14.txt::

    PASS  bench        41 of 41 items passed, 1761 s
    PASS  gatesim      24 of 24 items passed, 2181 s
    PASS  slack        42 of 42 items passed, 347 s
    figures: ... setup_slack_ns=0.040765 hold_slack_ns=0.008943 ...
    SIGNOFF PASS ilkn_rx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The surviving mutants are the top's 20 and 23 and the partition's 8, 13,
15, 102 and 104, all in partition logic that runs/bench-mutant-survivors.rst
discusses; none lies in the hold limit or the check gates. The catch rates
equal release 2.0's. runs/signoff.csv holds the renewed figures of both
levels.

What failed or went unchecked
-----------------------------

- The Murphi aligner model does not model the hold limit, because it
  bounds how often a lane's words arrive but not how seldom (plan,
  "Protocol models", "Not covered"). Neither model changed, and make model
  was not run for this change.
- The twelve bench runs take about 128 s together in the sign-off runs,
  against the 40 s that the sign-off command suggests; the registers run
  alone takes 34 to 44 s.
- clock_stop_held_sync differs from the first sighting in the lane and
  the moment of the stop (above), and does not check the SCRAM_ERRORS
  and CRC_ERRORS event that the stopped lane counts.
- No clean-checkout release build and no ``signoff run --release`` were
  made of this layout.
- The review run at MF_LENGTH 8192 (``make bench-long``) was run once with
  the new cases in the simulator of tools/README.rst and passed in about
  a minute; it was not run in Verilator.
- .ci/run from a clean clone passed in 31 min, over its 20 min aim. The
  sign-off bench check alone took 1,204 s there, most of it compiling the
  bench's test sequence, which Verilator puts into one function of about
  440,000 lines, once for each model that the bench, coverage and mutant
  checks of both levels build. Keeping the test tasks out of that
  function is the next step; it was not tried.
