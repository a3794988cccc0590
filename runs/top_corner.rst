.. ============================================================================
.. top_corner.rst : the top's notch corner, runs 10 to 13
.. ============================================================================

=================================================
mooreite-tc: Top notch corner, runs 10, 11 and 13
=================================================

1 Cause
=======

Run 10 is the top of run 6 with the slice of run 9, whose hub pins start
under the slice's new wiring channel, about 45 um further from the slice's
outer edge than before. Its global routing overflowed at cut N (Metal3 at
103% of its tracks) and worst of all at the notch's inner corner, where one
area asked for 489% of what detailed routing can fill.

Counted from the global routes, 1,561 nets crossed cut N on Metal3 and
Metal5: 948 with a pin on slice 3, 478 between hub cells alone (mostly
repeaters of slice 3's wires), 127 AXI4 nets and 8 others. The congestion
report put the worst areas in the last 250 um of the network region before
the notch, where the region's logic and its pin access share the strip with
every wire of slice 3 as the strip narrows to half its height.

2 Fix
=====

Run 11 ends the network region 150 um before the notch's west edge and
puts a soft placement blockage over that part of the strip and over the
strip under the notch, so that global placement leaves them to the wires.
Repeaters may still be placed there by detailed placement.

The figures before and after are listed below, from the flow's global
routing reports. Slack is at global routing with ideal clocks.

.. table:: Table 1. Top runs

   ====================================  ==============  ==============
   Figure                                Run 10          Run 11
   ====================================  ==============  ==============
   Cut N, Metal3 and Metal5 track use    103 %, 97 %     73 %, 75 %
   Cut W, Metal3 and Metal5 track use    79 %, 74 %      81 %, 74 %
   Share of the die over capacity        12 %            11 %
   Worst area (share of what fits)       489 %           171 %
   Congestion report entries             16,923          9,038
   WNS (ns)                              -1.140          -1.322
   TNS (ns)                              -89.8           -12.1
   ====================================  ==============  ==============

The corner clears. The worst area is now the west end of the network region
under slice 1's pins, and the worst paths are return network responses
into slice 1 (-1.32 and -1.14 ns) and the AXI4 master's error address
register. In that part of the strip the overflow falls on the gcell columns
about 50 um apart, the spacing of the grid's TopMetal1 straps, whose via
stacks to every rail take tracks of Metal3 and Metal5. This was read from a
map of the congestion report and not checked further.

Run 13 is run 11 with the slice of run 12, whose input port buffers
changed its timing views. Cut N stayed at 73% and 75%, and the worst area at
173%, but the slack at global routing read -1.328 ns (TNS -42.6 ns), now on
return network paths from the bank of slice 0 to the home of slice 1.

3 Open items
============

The top still overflows and misses setup at global routing, and runs no
clock tree or detailed routing. Run 10 lost 0.28 ns of WNS against run 6
when the slice of run 9 replaced that of run 5, and the cause was not
traced. Run 11 is a CI run of the project's build with the same RTL and
slice as run 10, and a scratch copy gave the same figures. Not run: clock
tree, detailed routing, hold behind a tree.
