.. ============================================================================
.. first_synthesis.rst : cell counts of the first synthesis and lane choice
.. ============================================================================

======================================
mooreite-tc: First synthesis and lanes
======================================

1 Cell counts
=============

Both levels were synthesized at full size at ``TAP_LANES`` = 16, the slice
alone and the top with the four slices as black boxes. The counts below are
from the synthesis logs and from the placed databases of runs 2 and 4.

.. table:: Table 1. Cell counts at 16 lanes

   =========  ==================  =================  ==================
   Level      First synthesis     Flip-flops         Placed
   =========  ==================  =================  ==================
   Slice      13,467              3,276              19,051
   Hub        19,467              3,824              35,540
   All        73,335              16,928             111,744
   =========  ==================  =================  ==================

Placement adds about 1,400 tie cells to each slice, where synthesis tied the
SRAMs' built-in test inputs and the reset pins of flip-flops without a reset,
and buffers at the ports and on long hub wires. The placed total is 111,744
against the planned 117,000, 4.5% under.

2 Lane count
============

A trial synthesis of the slice at ``TAP_LANES`` = 4 gave 17,643 cells, more
than at 16, because each lookup then carries texel positions that the
splitter must find and the bank must select by. The hub shrinks at 4 lanes,
since its return network carries 64 texel bits in place of 256. The placed
total at 16 lanes already lies within 5% of the planned 117,000 cells, so
``TAP_LANES`` stays at 16, where the throughput goal of 2000 quads per 1,000
cycles is met (bench ``test=workload``). A build at 4 lanes was run only in
scratch folders and missed the latency bound until the splitter fix (README,
Section 1.1). It meets it now.
