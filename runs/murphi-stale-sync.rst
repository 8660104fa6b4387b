Lane model: a stale sync word while hunting
===========================================

The Murphi message model (``make model``) failed with the plan's hunting
rule alone. Its trace, at two lanes and a seven-word meta-frame:

1. Lane 0 frame-locks on sync word 0 and passes it on, then loses lock while
   that word is still in its elastic buffer.
2. The word reaches the deskew FIFO after lane_up has fallen, and hunting
   holds it at the head, as a sync word.
3. Both lanes lock on sync word 1. Lane 1's head is sync word 1 and lane 0's
   is still sync word 0, so the lanes are declared aligned across two
   meta-frames.

Fix
---

While hunting, a lane that is enabled but not up is held flushed and drops
arriving words (66b2a05). The model passes with that rule (21,438 states),
the plan states it, and the smoke and bench runs pass. The pipeline model
(22.7 M states, about 190 s) passes with the phase-delayed free check and the
rule that a write into a full FIFO while hunting flushes the lane.
