Bench against the mutant survivors
==================================

The partition's run 5 left six surviving mutants and the top's run 2 three.
We extended three of the twelve bench runs (40f2b84) and reran each
survivor by hand on a scratch copy of the RTL, seed 1.

===============================================  ===========================
survivor                                         result
===============================================  ===========================
102, any write also toggles MF_LENGTH            caught by registers
23, lane 4 locks on its second good sync word    caught by lock_losses (MF_LENGTH 129)
top 95, group 0 lane 3 good_syncs[0]             caught by lock_losses
clear wins over an event in the same cycle       caught by test_mode
13 and 104, counter passes 0xFFFF                caught by saturation, outside the twelve runs
8, lane 5 crossing reset stuck                   no effect at the ports from zero (below)
15, top 20, top 23, length taken every cycle     no effect at the ports (below)
===============================================  ===========================

- The saturation run reaches 0xFFFF on BLOCK_ERRORS of six lanes in 896 us
  of simulated time (66 s). It passes, and fails on mutants 13 and 104
  moved onto those counters. The sign-off bench takes twelve runs at most,
  so it stays outside them (``make bench-long``, runs/bench-long.rst).

The registers run also found a fault in the RTL: two MF_LENGTH writes while
the lane clocks are stopped in rx reset cancelled in the lanes' toggle, and
no lane reached frame lock. The lanes now take the length in every cycle of
rx reset (6588959); the run fails on the previous RTL and passes now. The
partition's run 7 on that RTL catches 27 of 30 mutants and 18 of 20 control
mutants.

Survivors of partition run 7 and top run 5
------------------------------------------

Four mutants still survive: partition 8 and 15, top 20 and 23. We applied
each to the instance that sign-off mutated, in a scratch copy of rtl/ under
the build folder, and ran the bench as it now stands (the reset and counter
cases of runs/bench-resets-counters.rst included). The twelve runs were
built in Verilator at -O0 and run from a zero start, as sign-off runs them.
resets and reset_sweep were also run from a random start state, seeds 1 to
4, as ``make bench-random-start`` runs them.

=========  ==================================================  ============  =========================
mutant     change                                              twelve runs   random start
=========  ==================================================  ============  =========================
8          u_group_0 lane 5: ``reset_delay[2]`` stuck at 0     12 pass       resets fails at seed 3
15         u_group_0 lane 4: ``length_seen`` inverted          12 pass       8 pass
top 20     u_group_2: ``reset_seen`` stuck at 1                12 pass       8 pass
top 23     u_group_3 lane 5: ``length_seen`` stuck at 1        12 pass       8 pass
=========  ==================================================  ============  =========================

Mutant 8 is now caught from a random start. Mutants 15, top 20 and top 23
stay, and no port can see them under the specification.

Mutant 8: crossing reset stuck
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The crossing reset never asserts, so lane 5's elastic buffer write pointer
(a binary copy that addresses the storage and a Gray copy that the read side
sees) and its event toggles are never reset.

- From zero both pointer copies start at 0 and always move together. After
  an rx reset the read side starts again from 0 and reads the entries up to
  the write pointer, at most seven, one every other core cycle. lane_up is
  still low then, because frame lock needs four sync words after the reset,
  and the top holds a lane that is enabled but not up flushed (plan,
  "Deskew and alignment"). The toggles keep their value, so nothing is
  counted, which is what the Interface note asks of an rx reset. No port
  can tell, and all twelve runs pass.
- From a random start the two pointer copies start apart, which no reset
  now mends. The read side drains to the Gray value, but the first write
  after lock goes to the binary address and moves the Gray copy by a
  different amount, so the read side hands stale entries to the top while
  lane 5 is up. At seed 3 resets fails in its bring-up::

    BENCH FAIL 2035.472 ns lane 5 first word after alignment 1/0xfb94ee4b571fb423
      (lane 30 frame 58683 index 9397), expected index 0

  Seeds 1, 2 and 4 to 8 of resets pass, so only some start states show
  it. A chip powers up in such a state, so this is a real fault. It is
  caught by ``make bench-random-start`` and stays invisible to the sign-off
  runs, which start from zero. A four-state run from X fails too: resets,
  reset_sweep and errors never align, because lane 5's pointers stay
  unknown.

Mutants 15, top 20 and top 23: length taken early
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the RTL a MF_LENGTH write changes the length and its toggle in the same
core cycle. A lane sees the toggle after its two synchronizer stages and
loads the length on the third rx_clk edge. The mutants load it earlier:

- 15 loads the length on every edge but the one right after a toggle change,
  so from the first edge after the write.
- Top 20 flips the toggle of group 2 in every core cycle, so its lanes load
  the length on about every other edge, within three edges of the write.
- Top 23 loads the length while the toggle is 0. A write that sets it to 1
  is still loaded on the two edges before the toggle arrives.

Every lane therefore ends with the written length, as in the RTL, and takes
it 0 to 2 rx_clk cycles (at most 2.5 ns) sooner. The only outcome that can
differ is a write whose effect falls within those cycles of a lane's
position 0: the RTL takes it at the following position 0, a mutant at this
one. The Interface note says only that the write "takes effect at the next
position 0 of each lane". It gives no latency from the register port to a
lane, the plan gives none inside a lane, and its egress phase rule ("Design
decisions") bars a testbench from depending on the lanes' latency. Both
outcomes meet the specification, so
a test that told them apart would test the RTL's latency, not the
specification. The mutants also load a bus that crosses without its
qualifying toggle, which is a crossing fault for the crossing checks of
sign-off, not for the bench.
