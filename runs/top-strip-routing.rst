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

Fourth attempt, with the narrow M8 grid
---------------------------------------

The first grid (M8 straps of 1.44 um at 2.5 um) landed a via stack on M6
at every crossing with an M5 strap, which closed more than half of the M6
tracks over the strip and the partitions to signals. The redrawn grid
(0cf72a1, M8 of 0.576 um) closes about a fifth. We tried the strip again
at 52% and 45% with it, all else unchanged.

=============  ==================  ==================  ==================
figure         52% strip           45% strip           35% strip
=============  ==================  ==================  ==================
die            311.04 x 139.05 um  311.04 x 144.99 um  311.04 x 158.22 um
global route   failed, 20% of the  failed, 14% of the  303 edges over
               die over capacity,  die over capacity,  adjusted capacity,
               up to 192%          up to 150%          all with free tracks
worst spot     (221.2, 95.8) um    (127.7, 99.2) um    none
=============  ==================  ==================  ==================

Both worst spots lie on the partitions' north edge (y = 99.36 um), where
the lane words leave the partitions' pins, rather than under the SRAMs. The
freed M6 tracks were not enough there: at 52%, 2,631 nets crossed the edge
of the region around the first SRAM cluster against 3,272 tracks. The strip
stays at 35%. A fix needs the partitions' north pins spread over the whole
edge or moved onto more layers, which changes the partition's abstract, and
was not tried.
