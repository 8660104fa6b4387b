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
8, lane 5 crossing reset stuck                   no effect at the ports
15, top 20, top 23, length taken every cycle     no effect at the ports
===============================================  ===========================

- Mutant 8 stops lane 5's crossing reset. Its read side still resets and
  catches up within about 14 core cycles, while frame lock needs at least
  four meta-frames, and the top holds a lane that is not up flushed.
- Mutants 15, top 20 and top 23 make a lane take MF_LENGTH almost every
  cycle. The length only changes with its toggle, and the plan gives a write
  no fixed latency beyond "the next position 0", so the ports cannot tell.
- The saturation run reaches 0xFFFF on BLOCK_ERRORS of six lanes in 896 us
  of simulated time (66 s). It passes, and fails on mutants 13 and 104
  moved onto those counters. The sign-off bench takes twelve runs at most,
  so it stays outside them.

The registers run also found a fault in the RTL: two MF_LENGTH writes while
the lane clocks are stopped in rx reset cancelled in the lanes' toggle, and
no lane reached frame lock. The lanes now take the length in every cycle of
rx reset (6588959); the run fails on the previous RTL and passes now. The
partition's run 7 on that RTL catches 27 of 30 mutants and 18 of 20 control
mutants.
