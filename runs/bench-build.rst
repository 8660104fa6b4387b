Bench: build time
=================

CI at 2014f68 took 31 minutes against its aim of 20, and most of it was
the sign-off command building the bench: 1,204 s for its bench check,
once for each model that the bench, coverage and mutant checks build at
each level.

Cause
-----

The simulator inlines every task into its caller. The run-selection block
called every test, so the whole test sequence became one coroutine of
507,180 lines in one 38.9 MB file. Counted by the names of the inlined
locals, most of it was the register access sequence, copied at 907 call
sites through reg_write, reg_read, read_check and counter_check, and the
24 x 24 skew loop of wait_mid_frame, unrolled at each of its 23 calls::

  39872 __Vtask_ilkn_rx_tb__DOT__wait_mid_frame
  36270 __Vtask_ilkn_rx_tb__DOT__reg_access
  35264 __Vtask_ilkn_rx_tb__DOT__reg_write

Fix
---

Commit 11a41bc, in the testbench and the Makefile only:

- One process makes every register access. reg_access and reg_write hand
  it the request and wait until it is done; it keeps the written state
  (enable mask, lane start times, ALIGN_LOST record) as reg_write did.
- Each test is called in a fork of its own, which the simulator builds as
  a separate function.
- The lane loops of wait_aligned, wait_mid_frame, wait_position and
  setup_lanes and the 30-cycle wait of event_trial stay loops.
- make bench builds in one step at -O1. The -O0 split of the long file
  (95d52f2) is gone.

Starting the tests from processes that wait for a step number made the
build as fast but the registers run 40% slower (55 s against 37 to 41 s
for the old model and the fork version, run side by side), so forks were
kept. The commit message's run times are from that comparison, before
the loops were kept; the table below has the committed model.

Results
-------

Measured on this machine with the sign-off command's flags (-O1, 4 jobs)
on the top's bench model:

================================  ==============  ==============
step                              before          after
================================  ==============  ==============
conversion                        159 s           41 s
compilation                       about 9 min     73 s
largest generated file            38.9 MB         2.7 MB
make bench, build and 12 runs     about 8 min     3 min 37 s
registers run, side by side       27.7, 29.3 s    30.0, 29.4 s
================================  ==============  ==============

``signoff run --only lock,design,bench,coverage,mutants -j 4`` at 11a41bc,
both levels side by side (as CI runs them), with make bench and make
bench-long (one thread each) beside them and a ``make signoff`` in another
checkout for the last 2 minutes:

=========  ======  ========  ========  =======================
level      bench   coverage  mutants   whole
=========  ======  ========  ========  =======================
partition  339 s   342 s     956 s     958 s, 5 passed
top        332 s   341 s     1030 s    1034 s, 5 passed
=========  ======  ========  ========  =======================

Mutant scores are as before: 90% / 90% in the partition and 93% / 100%
at the top, with the same survivors.

Every run's checks are the same and pass, in both simulators, with the
nine standalone runs and ``make bench-long`` (review at MF_LENGTH 8192 in
225 s, saturation in 125 s). The registers and reset_sweep runs raise
their accesses 5 ns (one reg_clk cycle) later than before from the fifth
access after power-up on: that request is made in the time step of a
reg_clk fall, and the driver process, a delta later, waits for the next
fall. The twelve runs still take 112 to 125 s in all, against the 40 s
that the sign-off command suggests; that is simulated time, not build
time, and it is left.

CI (.ci/run) from a clean clone of 11a41bc with an empty HOME passed in
1,112 s (18.5 min; 2014f68: 31 min), with a ``make signoff THREADS=8`` of
the same commit in another checkout on the machine all the while (load
average 16 to 18 on 15 cores). The mutant checks, 1,066 s in the partition
and 1,106 s at the top, are now the longest part; their bench checks took
338 and 288 s.
