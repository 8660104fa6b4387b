Top strip: utilization against routing
======================================

The top's north strip was first sized at the specification's 52% of its own
cells and SRAMs, which gave a die of 311.04 x 134.73 um. Placement met
timing (core_clk +54.9 ps, a1876ec), but global routing of the strip
overflowed, and again at 45% and 40%.

Cause
-----

The twelve SRAMs block M1 to M4 over most of the strip's height, and every
lane word from the partitions' north pins turns sideways above them towards
its SRAM pair, so the horizontal layers left over the strip were short.
Lowering the SRAMs to keep the band above the partitions under 12 um also
overflowed.

Decision
--------

The strip is sized at 35% (``target_utilization`` in the top's settings),
with a placement band of 30% density over the 4.32 um above the partitions
and soft blockages in the rows over the SRAMs. The top then routed with no
violation (e43159c).

=====================  ==================  ==================
figure                 52% strip           35% strip
=====================  ==================  ==================
die                    311.04 x 134.73 um  311.04 x 158.22 um
global route           overflow            466 edges over adjusted capacity, all with free tracks
detailed route         not reached         0 violations
band above partitions  about 11 um         30.24 um
=====================  ==================  ==================

The outline (about 2:1) and the 30 um band miss the specification and stand
in signoff/pending as top_outline and top_channels. A rework would move the
lane words' turn into the partitions or spread the SRAM pairs.
