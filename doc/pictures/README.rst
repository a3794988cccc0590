.. ============================================================================
.. README.rst : layout pictures
.. ============================================================================

The pictures in this folder are generated. Each is drawn from a level's DEF
by ``flow/picture.tcl`` (``make build/LEVEL/STAGE.png``, at 2.5 um per pixel
for the slice and 3.5 for the top) and copied here, so that the layout can be
judged without a build: both levels after detailed placement, and the slice
after its final stage (``tc_slice_routed.png``). Each shows the layout of the
commit that adds it.
