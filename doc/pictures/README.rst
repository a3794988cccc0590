.. ============================================================================
.. README.rst : layout pictures
.. ============================================================================

================================
mooreite-tc: Layout Pictures
================================

1 Pictures
==========

The pictures in this folder are generated. Each is drawn from a level's DEF
by ``flow/picture.tcl`` (``make build/LEVEL/STAGE.png``, at 2.5 um per pixel
for the slice and 3.5 for the top) and copied here, so that the layout can
be judged without a build. The routed pictures leave out the supply straps,
which would hide the cells and wires. At the top each slice shows as its
abstract, with its pins and obstructions. The pictures are listed below.

.. table:: Table 1. Pictures

   ==========================  ==================  ==============================================
   Picture                     Stage               Run
   ==========================  ==================  ==============================================
   ``tc_slice_placed.png``     Detailed placement  96
   ``tc_slice_routed.png``     Final               96
   ``mooreite_tc_placed.png``  Detailed placement  98
   ``mooreite_tc_routed.png``  Final               98
   ``attempt4_placed.png``     Detailed placement  91, outline attempt 4 (not built further)
   ``mooreite_tc_eco_patch``   Final               110, the read attribute ECO's cells and wires
   ``.png``                                        alone (``flow/eco_picture.tcl``)
   ==========================  ==================  ==============================================
