.. ============================================================================
.. README.rst : layout pictures
.. ============================================================================

The pictures in this folder are generated. Each is drawn from a level's DEF
after detailed placement by ``flow/picture.tcl`` (``make
build/LEVEL/detail_place.png``, at 2.5 um per pixel for the slice and 3.5 for
the top) and copied here, so that the layout can be judged without a build.
They show the layout of the commit that adds them.
