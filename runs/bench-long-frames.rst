Bench at long meta-frames: lane drift
=====================================

The review run at MF_LENGTH 4096 (``+test=review +mf_length=4096``) failed
after lane 22 was enabled again: the lanes aligned and lost alignment in the
same meta-frame, four times::

  223636 ns ALN found=1 ... aligned=0
  223644 ns ALN err=1 ... full=001000       (lane 12 wrote into a full FIFO)
  234288 ns ALN err=1 ... full=009000
  BENCH FAIL 287494.053 ns lane 22 enabled: egress not aligned within 106446 ns

Cause
-----

The bench drew a separate frequency offset for each lane, between -100 and
+100 ppm. Lanes of one link come from one transmitter clock and share one
offset. With 200 ppm between two lanes, the skew between them grows by one
word every 13 us, so after 250 us the early lanes were about 19 words ahead
of the 28-block budget and filled their FIFOs at every alignment. Short
meta-frames hid it because the runs are short.

Fix
---

The bench draws one offset for the whole link in every run (cda2f76), and
the interface note states that all lanes share one rate. The review run then
passes at 4096. The design was not changed.
