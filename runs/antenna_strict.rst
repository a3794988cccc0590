.. ============================================================================
.. antenna_strict.rst : stricter antenna reading of the top's GDS
.. ============================================================================

=======================================================================================
mooreite-tc: Stricter antenna reading of the top's GDS, runs 38, 73, 79, 98 and 110
=======================================================================================

1 Reason
========

The top's own antenna check sees a slice only as its abstract, which holds
no diffusion and no gate area at its pins, and the kit's antenna deck
credits a net with a diode wherever a diode lies on it, even one that only
a higher metal joins. A hub wire that enters or leaves a slice is therefore
judged on one side of the slice edge only. The kit's deck was read once
more on the merged top GDS with that credit taken away, so that every
gate's ratio counts the metal above it, diode or not, on every layer.

2 Run
=====

The reading used a run-time copy of the kit's ``antenna.drc`` outside the
repository, with the diode term removed from the ratio of every layer and
from the diode presence flag, and the deck's own folder as its script
folder. It ran in KLayout 0.30.8 in batch mode, with 4 threads, on the top's
final GDS of run 38 (SHA-1 9e9d8013…, the four slices merged), top cell
``mooreite_tc``, for 29 minutes.

The layout was read whole: 6,500,242 Activ, 5,600,406 GatPoly, 11,608,320
Metal1 and 383,610 Metal5 polygons, and 11,952 diode recognition shapes.

3 Result
========

The report holds no marker in any of its 31 categories (Ant.a to Ant.i, on
every metal and via layer). No gate of the top or of a slice has an antenna
ratio above the limit of 200, so none lies above the 220 that would count
as a fault. Nothing was fixed.

The result rests on the diodes that both levels place: one beside the
first gate of each slice input (560 in run 44) and one beside every gate
that a slice output drives at the top (3,640 in run 38). The reading was
repeated on the top's GDS of run 73 (Section 4).

4 Final layout, run 73
======================

The same reading ran on the top's final GDS of run 73 (SHA-1 6a0e8044…,
the four slices of run 68 merged), with the same copy of the deck, 4
threads and top cell ``mooreite_tc``, for 19 minutes. It read 6,461,561
Activ, 5,565,818 GatPoly, 11,615,146 Metal1 and 376,738 Metal5 polygons,
and 12,084 diode recognition shapes.

The report again holds no marker in any of its 31 categories, so no gate
has a ratio above 200 and none above the 220 that would count as a fault.
Nothing was fixed. The top places 3,644 diodes beside gates that a slice
output drives, and the ECO one more beside each of the 20 buffers that it
puts at loaded slice outputs.

5 Final layout, run 79
======================

The design then moved to the compact quad, and the same reading ran on the
top's final GDS of run 79 (SHA-1 f9cba929…, the four slices of run 79
merged), with the same copy of the deck, 4 threads and top cell
``mooreite_tc``, for 17 minutes. It read 6,445,471 Activ, 5,549,928
GatPoly, 11,571,683 Metal1 and 333,275 Metal5 polygons, and 11,692 diode
recognition shapes.

The report holds no marker in any of its 31 categories, so no gate has a
ratio above 200 and none above the 220 that would count as a fault.
Nothing was fixed. The top places 3,689 diodes on 2,420 nets beside gates
that a slice output drives, and the ECO one more beside each of the 3
buffers that it puts at loaded slice outputs.

6 Final layout, run 98
======================

The slice's area was then recovered and the top built on it (run record
The recovered slice in the L of attempt 2). The same reading ran on the
top's final GDS of run 98 (SHA-1 d46def27…, the four slices of run 96
merged), with the same copy of the deck, 4 threads and top cell
``mooreite_tc``, for 22 minutes. It read 6,397,559 Activ, 5,506,090
GatPoly, 11,514,815 Metal1 and 333,619 Metal5 polygons, and 9,068 diode
recognition shapes.

The report holds no marker in any of its 31 categories, so no gate has a
ratio above 200 and none above the 220 that would count as a fault.
Nothing was fixed. The top now keeps a buffer at each slice output of two
loads or more, so it places 2,439 diodes on 2,420 nets beside gates that a
slice output drives, and the ECO one more beside each of the 4 buffers that
it puts at loaded slice outputs.

7 The reading as a project check, run 110
=========================================

The readings of Sections 2 to 6 were made with a copy of the deck that no
committed script made, on another machine, so they could not be made again
from the repository. ``make checks-antenna`` (``checks/antenna_strict.py``,
checks across levels, Section 3.5) now makes the copy itself. The kit's
deck on this machine computes every ratio per gate and a single diode flag
over all layers. A first version of the check set that flag to 0 for every
gate; on the ECO's final GDS of run 110 (SHA-1 46f9ed4d…) it gave 14,898
markers (Ant.b on the cumulative ratio from Metal1 to TopMetal2), because
that holds every long net to the limit without a diode whatever joins a
diffusion to it. The check now takes the credit layer by layer: at each
metal and via layer a gate counts as protected only if a diffusion reaches
its net through that layer and the ones below, which is the credit that
Sections 1 and 2 meant to take away where only a higher metal joins the
diode. Its planted fault (a gate whose diffusion only Metal2 joins) fails
on Ant.b_Metal1, which the unchanged deck passes.

On the ECO's final GDS of run 110, the top of release 1.1 with the four
slices of run 96 merged, top cell ``mooreite_tc``, the check read
65,079,563 polygons with 4 threads in 29 minutes, and its report holds no
marker in any of the deck's 31 categories: no gate has a ratio above 200
(or 20 for vias) on a layer below the one that joins its diffusion, and
none above the limits with a diode above it. Nothing was fixed.

The same check on the top's final GDS of run 98 (SHA-1 d46def27…), ``make
checks-antenna ANTENNA_LEVEL=mooreite_tc``, read 64,956,350 polygons in 27
minutes and its report too holds no marker, as the reading of Section 6
found.
