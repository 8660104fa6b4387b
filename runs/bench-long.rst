Bench: long runs outside CI
===========================

Two bench runs take minutes and stay outside the twelve sign-off runs and
CI: the review run at MF_LENGTH 8192, which is the Design review's case R1
at the longest meta-frame, and the counter saturation run. ``make
bench-long`` (tb/long.mk) runs both on the bench binary that ``make bench``
builds, prints each run's verdict and wall time, and fails when a run exits
non-zero, prints ``BENCH FAIL`` or prints no verdict.

Commands
--------

::

  make bench-long
  # the same as
  build/bench/obj/Vilkn_rx_tb +test=review +mf_length=8192 > build/bench/long/review_8192.log
  build/bench/obj/Vilkn_rx_tb +test=saturation > build/bench/long/saturation.log

Results
-------

=============  ==============  ===========  ==========  =========
run            simulated time  wall time    result      before
=============  ==============  ===========  ==========  =========
review_8192    480 us          139.5 s      BENCH PASS  not run (passed at 4096)
saturation     896 us          94.3 s       BENCH PASS  66 s, by hand
=============  ==============  ===========  ==========  =========

``make bench-long`` took 234 s in all, on the bench binary of the final
``make bench THREADS=4`` (runs/bench-resets-counters.rst), with other jobs
on the machine (load average 4 to 7 on 15 cores). A first run on the
binary before the last change of a note's wording gave the same verdicts
in 151.0 s and 96.8 s. The saturation run simulates the same 896 us as in
runs/bench-mutant-survivors.rst, which gives 66 s for it.

review at 8192
~~~~~~~~~~~~~~

The run keeps every lane's sync words bad until all lanes have block lock,
then lets them go good with one bad sync word left on lane 13, so lane 13
frame-locks one meta-frame after the others, with 28 blocks of skew. Later
it writes LANE_ENABLE between the early lane's and the late lane's sync
words, so that hunting starts inside the skew window (R1, R6), and it
covers R2 and R7 on the way. At 8192 words each meta-frame is 21.3 us::

  127855.439 ns review: lane 13 late: aligned on frame 6 with lanes 0xffffdf
  319387.789 ns review: disable lane 22: LANE_ENABLE write after lane 4 sent frame 15 and before lane 10 did
  340760.256 ns review: lane 22 disabled: aligned on frame 16 with lanes 0xbfffff
  361968.752 ns review: enable lane 22: LANE_ENABLE write after lane 4 sent frame 17 and before lane 10 did
  447212.664 ns review: lane 22 enabled: aligned on frame 21 with lanes 0xffffff
  BENCH PASS

The lanes align on frame 6, the one in which lane 13 completes its lock,
and every row after each alignment is checked word by word.

saturation
~~~~~~~~~~

BLOCK_ERRORS of the six lanes of group 0 count one bad header in every five
blocks, 65,542 of them, and must read 0xFFFF; three more leave them there,
a write clears them, and two more read 2. The other counters of those lanes
must stay 0. The other 18 lanes are disabled and their clocks held, which
saves most of the simulation time.

Not covered
~~~~~~~~~~~

Saturation is run on BLOCK_ERRORS of group 0 only. The other four lane
counters use the same counter module, but each of their events needs a
meta-frame, so 65,535 of them would take about 22 ms of line time at
MF_LENGTH 128. ALIGN_ERRORS and ALIGN_COUNT, whose saturation is written
separately in the top's register block, are not run to 0xFFFF either.
