.. ============================================================================
.. slice_floorplan.rst : slice floorplan runs 1 and 2
.. ============================================================================

==========================================
mooreite-tc: Slice floorplan, runs 1 and 2
==========================================

1 Run 1
=======

The slice's seven SRAMs were stacked in one column with their pin edges
toward four logic bands, and a logic column of 459 um stood east of the
stack with the hub pins under it. The core was sized for 62% utilization of
the core less the SRAMs and 5 um halos.

Placed slack was -0.079 ns, but global routing overflowed on 34% of the
slice. The congestion report named nets between logic bands (``fill_data``,
``bank_resp_texel`` and the window's read data) that must cross the SRAM
column, where Metal1 to Metal4 are taken by the macros and only Metal5 runs
over them.

2 Run 2
=======

A 45.6 um channel free of cells was added west of the stack, so that nets
between bands can pass round the SRAMs, and the capture registers of each
SRAM were moved to the row at its pins. The L area does not change, since the
slice's width is set by the top.

.. table:: Table 1. Slice runs

   ======  =============  ======  =========  ============
   Run     Die (um)       WNS     Overflow   Utilization
   ======  =============  ======  =========  ============
   1       1253 x 922     -0.085  34 %       61.9 %
   2       1236 x 907     -0.192  18 %       61.5 %
   ======  =============  ======  =========  ============

Overflow halved but did not go. Trials that fenced cells into the bands made
it worse (42% and 71%). Lower utilization helps (55% gave 24% and 50% gave
17% on the variant without the channel), but the target is 62%. The cause
stands, so the next attempt must change how the bands are joined: fewer
band-to-band nets by placing the tag, data and window logic with their own
SRAMs, or routing channels between SRAM pairs. The item is listed as
``flow_overflow_tc_slice``.

Not run: clock tree, detailed routing, hold.
