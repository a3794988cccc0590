.. ============================================================================
.. top_floorplan.rst : top floorplan runs 3 and 4
.. ============================================================================

========================================
mooreite-tc: Top floorplan, runs 3 and 4
========================================

1 Outline
=========

The top is the L of the floorplan specification: a 3:2 box whose northeast
corner, k by k, is left to the L2. The slices sit N, FN, FS and S with their
hub pins toward the strip, with plain channels of 39.36 um (a whole number of
sites). The strip was sized from the wire counts at both cuts at 70% track
use on Metal3 and Metal5.

.. table:: Table 1. Top outlines

   ======  =========  ==============  ===========  ============  ============
   Run     k (um)     Box (mm2)       L (mm2)      Strip W (um)  Strip N (um)
   ======  =========  ==============  ===========  ============  ============
   3       1260.0     9.526           7.938        718.2         356.6
   4       1267.2     9.641           8.029        710.6         352.4
   ======  =========  ==============  ===========  ============  ============

The L misses the 7 mm2 target in both runs. The slice alone is 1.12 mm2 and
four of them take 4.5 mm2, so the strip and the hub block must fit in 2.5
mm2, which the wire counts do not allow (``outline_l_area``).

2 Global routing
================

Run 3 placed the core reset synchronizer in the hub block. Its release tree
to about 4,000 hub flip-flops and the four slices missed recovery by 1.9 ns,
so run 4 fences it in the strip's network region. Setup slack at global
routing improved from -2.449 to -1.237 ns.

The strip's crossings measured at global routing exceed the wire-count model:
Metal3 at cut N is at 113% of its tracks and Metal5 at 96%, against the 70%
aim, with about 1,500 nets against 1,169 counted. A trial with a 450 um strip
under the notch brought cut N to 85% and 79% but made the L 9.16 mm2. A hot
spot at the notch's inner corner, where the AXI4 read data and read address
pins meet, stayed after the pins were moved 80 um away.

These items are listed as ``flow_overflow_mooreite_tc`` and
``flow_setup_mooreite_tc``. Not run: clock tree, detailed routing, hold.
