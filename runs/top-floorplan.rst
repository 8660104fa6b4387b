Top floorplan at 52%: supply, demand and four attempts
======================================================

The top's strip was sized at 35% of its synthesized cells, because every
earlier attempt at a smaller strip overflowed global routing at the
partitions' north edge (runs/top-strip-routing.rst). The die was
311.04 x 161.46 um (50,220 um2, 1.9:1) and the band between the
partitions and the SRAMs 29 um wide. This record covers the attempts at the
cause, each judged at global route. The trials ran on uncommitted changes
to the flow of 0c13578 with the partition of that commit, apart from the
reshaped partitions of attempts 2 and 3. The congestion maps are the global
router's own overflow report, summed on 4 um tiles (``scripts/
layout_picture.py --congestion``), in ``runs/top-floorplan/``.

Sizing
------

The requirements' 52% counts the top's cells as they end after routing.
The routed top of 81a70bf held 5,401.6 um2 of cells against 3,576.5 um2
synthesized, so the strip and the SerDes band now take the synthesized
cells times 1.51, plus the SRAMs, at 52%. At the present partition shape
that is a die of about 311 x 150.12 um (46,700 um2), a strip of 47.5 um,
and a band of 18.4 um between the partitions and the SRAMs.

Supply and demand
-----------------

``scripts/cut_lines.tcl`` counts, on a placed database, the signal nets
whose pins lie on both sides of a cut and the horizontal tracks that cross
it (M2, M4 and M6, less the SRAMs' M1 to M4 blockage and the supply wires,
scaled by the router's adjustments). Vertical cuts run through the middle
of every SRAM and every gap between SRAMs, from the partitions' edge to the
die's edge. Only M6 crosses an SRAM, and M2 and M4 only in the band under
it, so the cuts through the SRAMs have 1,332 tracks against 2,340 in the
gaps.

With the partitions upright, the lanes of each partition that belong to
the middle cluster (4 to 7 and 16 to 19) start at the far side of their
partition and cross the SRAMs of the outer clusters, where the read words
of the egress mux also run. The cuts through SRAMs 3, 4 and 8 then carry
1,433, 1,390 and 1,405 nets: 1.04 to 1.07 times their supply, which is
where the old runs overflowed.

Attempt 1: mirrored partitions (a)
----------------------------------

u_group_1 and u_group_2 are placed mirrored (MY), so that their lanes for
the middle cluster sit next to it: lanes 6 and 7 and lanes 16 and 17 move
about 50 um closer to their SRAMs, and lanes 10, 11, 12 and 13 end under
their own SRAM pair. The lane order along the south edge becomes 0 to 5,
11 to 6, 17 to 12 and 18 to 23.

A mirrored copy puts a partition's pins on the top's tracks only for one
of M3 and M5 (its west edge must sit at 0.018 mod 0.036 um for M3 and 0.024
mod 0.048 um for M5). The first routed trial lost access to 860 pins
(DRT-0073). The partition's pins now use M5 alone, and each copy moves
east by the few nm that its orientation needs, with 0.3 um between copies
that do not abut, since the router reads their blockages as wide metal.

==========================  ======================  ======================
figure                      upright                 mirrored
==========================  ======================  ======================
worst cut through an SRAM   1.07 (SRAM 3)           0.92 (SRAM 8)
global route, first pass    1,311 edges over        109 edges over
                            adjusted capacity       adjusted capacity
==========================  ======================  ======================

.. image:: top-floorplan/upright.png
.. image:: top-floorplan/mirrored.png

The remaining spots lay over SRAMs 7 and 8, where the egress words of
slots 4 to 7 met their pins in one 28 um span. Detailed routing of this
trial ended at 52 to 173 violations after 18 iterations, there and at the
pins on the north edge.

Attempt 2: reshaped partitions (b)
----------------------------------

Partitions of 87.264 x 88.56 um (7,728 um2) give a die of 349.1 x 133.9 um,
2.61:1. The strip is then 42 um high, and the cuts through the SRAMs keep
M2 and M4 over 14 um only.

=====================  ======================================
figure                 reshaped, mirrored, SRAM clusters
=====================  ======================================
worst cut              1.10 (SRAM 4), six SRAM cuts over 1.0
global route           1,709 edges over adjusted capacity at
                       the first pass, 6,324 after repair
setup at global route  -109.6 ps (SS)
=====================  ======================================

.. image:: top-floorplan/reshaped.png

Not taken further: the cuts through the SRAMs are over their supply before
any detour.

Attempt 3: SRAMs turned in one row (d)
--------------------------------------

On the reshaped partitions, the twelve SRAMs were turned (R90) into one
row across the strip, each over 8.36 um of height instead of 28, pins
facing south to the deskew logic, with the SRAM grid's M5 straps laid over
the turned M4 supply pins. Global routing was nearly free (3 edges over
adjusted capacity at the first pass, 752 after repair; setup -36.5 ps at
global route), but detailed routing stopped at 5,832 violations after five
iterations, 5,606 of them on M4 along the SRAMs' pin edge. The SRAM's pins
are 0.024 um squares 0.096 um apart, and turned, each pin's via pad on M4
reaches its neighbour's. The SRAM view allows R90, but its pins do not.

.. image:: top-floorplan/turned.png

Attempt 4: SRAMs lowered (d)
----------------------------

At the present partition shape with mirrored partitions, the SRAMs were
lowered by 24 rows so that the egress registers could sit between them and
their pins on the north edge. The band under the SRAMs shrank to 11.9 um,
which took horizontal tracks from the lane words: 910 edges over adjusted
capacity at the first pass, and the global router stopped after repair
(GRT-0232). The SRAMs stay at the north edge.

Result
------

The layout keeps attempt 1 with the egress pins of each group of four
slots spread between the centres of its two clusters, a free M7 track
between pins (neighbouring pins left no room for the V6 cuts from M6), and
the M8 straps set from the north edge so that the last one's via stacks
stay 1.25 um clear of the pins.

=========================  ===================  ====================
figure                     before (81a70bf)     now
=========================  ===================  ====================
die                        311.04 x 161.46 um   311.688 x 150.12 um
die area                   50,220 um2           46,790 um2 (goal 47,000)
aspect                     1.93:1               2.08:1
worst cut through an SRAM  not measured         0.87 (SRAM 7)
global route               303 edges over       69 edges over at the
                           adjusted capacity    first pass, 514 after
                                                repair, all with free
                                                tracks
detailed route             0 violations         0 violations
setup SS / hold FF         +35.5 / +8.5 ps      +22.6 / +9.3 ps
                           (sign-off run 5)     (flow, route stage)
=========================  ===================  ====================

.. image:: top-floorplan/final.png

The flow figures of the new layout are from its route stage on the
rebuilt partition (cc0ea6d) with the floorplan of the commit that adds
this record. The outline misses the 2.5:1 of the requirements: at 2.5:1
the strip is 42 um high and the SRAMs' 28 um of blocked M1 to M4 leave the
cuts through them over their supply (attempt 2), and the turned SRAMs that
would free them have pins that the router cannot reach (attempt 3). The
narrower partition-to-top word (c), half words over two core cycles, would
cut the lane words' share of each cut by half. It is an RTL change after
the freeze and was not tried.

Not checked here: the routed top holds 5,764 um2 of cells, 6.7% more than
the 5,400 um2 the strip was sized for, so its utilization after routing is
54.0% (46.7% at placement).
