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

Attempt 5: half words across the partition edge (c)
---------------------------------------------------

The earlier attempts at 2.5:1 ran with the repairs' crosstalk buffering
on, which at global route alone had added 10,652 buffers to the top
(runs/top-repair-cells.rst). With that buffering off (54451be) and the
SRAM clock branch in place, the reshaped partitions (85.536 x 90.72 um)
give a die of 342.792 x 136.89 um (46,925 um2, 2.504:1) with a 42.93 um
strip, and columns of 20.196 um between facing SRAMs, so that the gaps
between clusters stay at 11.9 um. The trials below ran on that floorplan
with uncommitted RTL on top of f748ffc and a631c31.

Two forms of the half-word interface were tried. Both send bits 31:0 of a
lane word with ``lane_valid`` and bits 63:32 in the next cycle, from a
register loaded at the read.

- With the read pacing kept at one read in two cycles, the top must hold
  each lane's low half in a register of its own until the word before has
  met its write turn (35 flops a lane). That took the top from 5,886 to
  6,726 flops, and the scan stitch stopped: 6,722 flops do not fit the
  top's 12 chains of 500, and the top's ports fix the number of chains.
  One read in three cycles would need no such register, but it failed the
  bench's test-mode run on the elastic buffers' overflow assertion, since
  the lanes there pass about 0.46 words a cycle.
- With each lane read only in the cycles whose words reach the staging
  register just before the lane's write turn (a copy of ``even_cycle`` in
  the partition and a tied bank input per lane), the staging register
  takes both halves and the top gains 24 flops. The bench passed, 41 of 41
  runs, with a line rate of 100.

The second form was laid out. Its cut lines (``make cut-lines``) stayed
where the full word had put them, and ``scripts/cut_classes.py`` shows
why: the lane words are a small part of what crosses the SRAMs.

==========================  =====================  =====================
figure                      full words             half words, turns
==========================  =====================  =====================
worst cut through an SRAM   1.05 (SRAM 4)          1.04 (SRAM 7)
other SRAM cuts over 0.90   3, 7, 8, 9             3, 4, 8
lane-word nets, SRAM 7 cut  54 of 967              164 of 1,139
global route, after repair  1,058 edges over       414 edges over
                            adjusted capacity,     adjusted capacity,
                            all with free tracks   all with free tracks
detailed route              0 violations           0 violations
setup SS / hold FF (flow)   +76.8 / +9.5 ps        +47.5 / +8.5 ps
top cells after routing     28,233, 4,235.2 um2    29,285, 4,318.9 um2
hold cells added            1,959                  4,309
==========================  =====================  =====================

The half words halve the wires from the partitions to the staging
registers, but the placer then puts the staging registers near the SRAMs,
and the crossings move rather than fall. Most of the demand through an
SRAM cut is logic placed in the 14 um band under the SRAMs and the SRAM
read data on its way to the egress mux (256 nets at SRAM 7 in both).

Neither form reaches the 0.90 that the plan set for the cut lines before
a layout run, and the second does not lay out better than the full word.
The RTL therefore stays as frozen at 6588959, and the half-word interface
is not adopted.

Attempt 6: 2.5:1 on the frozen RTL
----------------------------------

Global route of the full-word trial above overflowed its adjusted capacity
on 1,058 edges, every one with free tracks left, and detailed routing
ended with no violation. The cut-line figure counts one track for every
net that crosses, and only on M2, M4 and M6 after the router's reserve,
so at about 1.05 it overstates what the router meets. What had failed at
2.5:1 before was the global route after repair, with thousands of
buffers added against crosstalk. The layout keeps the reshaped partitions
and the 2.5:1 outline on the frozen RTL. Its sign-off figures are in the
README and runs/runs.rst.

A trial that estimated the wires before routing from the extraction
rules, instead of the platform's single value per um, ended with 305
edges over the adjusted capacity at global route, +68.3 / +10.4 ps and
4,268.1 um2 of cells after routing, against +76.8 / +9.5 ps and 4,235.2
um2 with the platform's values. Global-route slack ran 24.5 ps under the
routed figure with the rules and 18.2 ps under with the platform's values,
so the flow keeps the platform's values.
