ECO stage ahead of the finish stage
===================================

Up to release 1.0 the ECO stage read the final database and wrote
``7_eco.odb``, while fill, the final DEF and netlist, the GDS, extraction
and the partition's views all came from ``5_2_route.odb``. An ECO round
therefore never reached the layout that sign-off reads.

The stages now run in this order on both levels:

==============  ==================  ==========================================
stage           reads               writes
==============  ==================  ==========================================
route           ``5_1_grt.odb``     ``5_2_route.odb``
ECO             ``5_2_route.odb``   ``6_eco.odb``, ``reports/6_eco_changes.txt``
finish          ``6_eco.odb``       ``final.odb``, ``final.def``, ``final.v``,
                                    ``final.spef``, then the GDS and views
==============  ==================  ==========================================

The ECO round extracts the routed wires itself and runs only where an end
misses timing, so a clean layout passes through unchanged and the change
list is empty. A call may name its own margins (``ECO_SETUP_MARGIN``,
``ECO_HOLD_MARGIN``, in ps), and every end within them is then repaired. A
sign-off run's parasitics can be named with ``ECO_PARASITICS`` (its
``parasitics`` folder); the round refuses them unless that run's report
holds the checksum of the present ``final.def`` and the ECO stage that led
to it changed nothing.

Demonstration run
-----------------

On the top of release 1.0's partition with the flow of commit 54451be and
this stage (no crosstalk buffering), the default ECO stage found no end to
repair and changed nothing. It was then run again with a hold margin of
15 ps, followed by ``make final-top``::

  ECO_HOLD_MARGIN=15 make -W build/ilkn_rx/layout/5_2_route.odb final-top

==============================  ==================  ===================
figure                          ECO, defaults       ECO, hold margin 15
==============================  ==================  ===================
ends repaired                   0                   107
cells added, removed, resized   0                   1,140 added (HB1)
router violations after ECO     n/a                 0 (3 in the first
                                                    pass)
FF hold, func and shift (flow)  +11.3 ps            +18.1 ps
SS setup (flow)                 +91.3 ps            +90.9 ps
==============================  ==================  ===================

The first added cell of the change list, ``hold20872``
(HB1xp67_ASAP7_75t_R), stands in the final DEF and netlist that the finish
stage wrote from ``6_eco.odb``::

  final.def:  - hold20872 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 87480 127170 ) FS ;
  final.v:    HB1xp67_ASAP7_75t_R hold20872 (.A(net17844),

This layout was not signed off; the default ECO stage (margins of zero)
is what ``make`` runs.
