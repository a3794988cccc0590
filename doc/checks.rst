.. ============================================================================
.. checks.rst : project checks across the levels, limits and inputs
.. ============================================================================

=================================
mooreite-tc: Checks Across Levels
=================================

1 Checks
========

The sign-off command judges each level on its own. The checks below cover
what it does not measure: timing and clock insertion across both levels,
the slice's utilization, the channels and the L of the top, current density
in the grids and the split of the IR drop. Each is run by make from
``checks/checks.mk``, prints one line per item of the form
``CHECK PASS|FAIL item figure text``, ends with ``CHECK PASSED`` or
``CHECK FAILED``, and exits non-zero on any failed item. A missing input
file, report section or column, an unparsed line or a tool error fails the
check.

The checks and their limits are listed below.

.. table:: Table 1. Checks and limits

   ======================  ===================================  ======================  ==================================
   Target                  Limit                                Make target             Source
   ======================  ===================================  ======================  ==================================
   Flat timing             No crossing path within the slice's  ``checks-flat``         Floorplan and Budgets, 9.1 and
                           budgets fails flat, no slice pin is                          9.3
                           over its budget, and no slack is
                           negative
   Insertion delay         Slice 2.0 ns, top 3.1 ns, flat       ``checks-insertion``    Floorplan and Budgets, Table 12
                           5.1 ns, at each corner
   Slice utilization       62 % of the core less SRAMs and      ``checks-area``         Floorplan and Budgets, 3.2
                           halos, within half a point
   Channels                At most 40 um between slices side    ``checks-outline``      Floorplan and Budgets, 2.1
                           by side
   Shape of the L          A 3:2 box less a notch a third wide  ``checks-outline``      Floorplan and Budgets, 1
                           and half high at the northeast
   Feed points             The committed feed points are those  ``checks-sources``      Integration notes, 9
                           of the top's final DEF
   Current density         The technology LEF's                 ``checks-current``      Floorplan and Budgets, 7
                           DCCURRENTDENSITY on every layer
   IR drop                 1.5 % in the slice, 1.5 % at the     ``checks-ir``           Floorplan and Budgets, Table 13
                           top, 3 % together
   Antenna ratios across   The kit's ratios on every gate of    ``checks-antenna``      Floorplan and Budgets, 2.4
   the slice edge          the merged top GDS, with a diode
                           credited only from the layer that
                           joins it
   ======================  ===================================  ======================  ==================================

``make checks`` runs all of them but ``checks-antenna``, which takes about
30 minutes on the merged top and runs on its own, and ``make checks-faults``
runs the planted faults of Section 4, that of ``checks-antenna`` included.

2 Timing across the levels
==========================

2.1 Flat timing
---------------

Both levels' final netlists are linked with the slice as a module of the
top, and timed from Liberty alone. Each slice instance reads the slice's
parasitics under its own path, and the top reads its own. The top's
constraints are read in the sign-off modes ``func`` and ``shift``, with
clocks propagated through both trees. Each mode is timed at the slow and the
fast corner, one corner to a session.

For every slice pin the worst late and the worst early path through it is
found. Its points show where it leaves and enters slices, and each crossing
is set against the slice's budget for that pin, counted from the mean clock
arrival at that slice's registers (midway between early and late, as the
port constraints count it):

- An output's part runs from the mean arrival to the pin, against the period
  less the setup uncertainty and the slice's output delay.
- An input's part runs from the pin to the capturing register with its
  setup, against the period less the setup uncertainty and the slice's input
  delay.
- The reset's part runs from the pin to every flip-flop, against the slice's
  bound on ``rst_n``. Its removal has no budget.
- Early paths are set against the minimum delays in the same way.

A path that is within the budget at every slice pin it crosses but has
negative slack flat is a miss, and every miss is listed (``FLAT MISS``). A
slice pin at which the slice's own part of any crossing path takes longer
than its budget fails the check too, whatever the hub's part leaves over,
since one budget set must hold in all four placements (item ``pins``, with
the count and the worst pin). The worst five paths of each mode, corner and
check are shown as well. The time
at a pin is taken at the slice's own cell on the pin, so that the slice's
part leaves out the few um of wire between that cell and the pin edge. This
errs towards finding misses.

The budgets are read from the slice's sign-off configuration and the bound
on the reset from its constraints. The flat worst setup and hold slack of
each mode and corner, and every loaded driver without parasitics, are items
of the check too. Slice pins that carry no timed path (unconnected, tied
off or held by case analysis) are named in a note.

2.2 Insertion delay
-------------------

The insertion delay is read from the flat timing in ``func`` at each corner,
midway between early and late, so that the derates for variation do not
count as delay. Every register and SRAM clock pin must have a clock arrival.
The slice's part runs from the first cell inside its clock pin to its
registers and SRAMs, the top's part from the ``clk`` port to that cell, and
the flat insertion from the ``clk`` port to every register and SRAM clock
pin of the block.

2.3 Inputs
----------

The sources are chosen by make variables, as listed below.

.. table:: Table 2. Inputs of flat timing

   ==========================  ==========================================================
   Setting                     Netlists and parasitics
   ==========================  ==========================================================
   ``FLAT_SOURCE=flow``        ``final.v`` and ``final.CORNER.spef`` of each level in the
                               flow's build folder, or ``final.spef`` for both corners
                               where the level has no file for each corner
   ``FLAT_SOURCE=signoff``     ``layout/final.v`` and ``parasitics/CORNER.spef`` of each
                               level's whole sign-off run (``SIGNOFF_OUT_tc_slice``,
                               ``SIGNOFF_OUT_mooreite_tc``)
   ``FLAT_TOP=estimate``       The top's netlist written from its latest database, with
                               the router's estimate of its wires in place of extraction
   ==========================  ==========================================================

The check fails when a file is missing, so it cannot pass without the routed
top's netlist and parasitics. With ``FLAT_TOP=estimate`` every report states
that the top's parasitics are estimated, and its figures are estimates.

3 Area, outline and power
=========================

3.1 Slice utilization
---------------------

The standard cells of the slice's final database, without fill and decap
cells, are set against its core less the SRAMs and their halos. Each SRAM
keeps out its halo of 5 um in front of its pin edge, which is found from
its pins, and half the back-to-back gap behind it. The boxes are joined and
cut at the core edge, so that the gap of a pair counts once. The kit has no
well taps, and a tap cell would count as a cell, as antenna diodes do. The
wiring channel beside the SRAM stack is free of cells but counts as core,
and the figure without it is given in a note. The keep-out must equal the
floorplan's own reckoning in its record (``reports/floorplan.txt`` beside
the database) within 0.1 %, so that the slice is judged against the area
that it was sized for.

The check also gives the outline that exactly 62 % would give. The core then
holds the same SRAMs and halos and the cells at 62 %, and is shaped as the
floorplan shapes the slice, so that a slice and half a channel across the
long leg match a slice and the strip under the notch down the box. The
strip, channel and margins are the floorplan's settings. The check prints
the slice core, k, the box of 3k by 2k and the L of 5k\ :sup:`2`, and the
same for the slice as built, which must match the top's die.

3.2 Channels and the L
----------------------

Slices that stand side by side in one row face each other across a channel,
whose width is the gap between them. Slices of the two rows face each other
across the strip, which is sized from its wires and is only noted. The die
polygon must be a box of 3:2 with a notch at its northeast corner a third of
the box wide and half of it high, each corner within 0.5 um. Sign-off judges
the L's area as a goal of the top. Both are read from the top's latest
database.

3.3 Current density
-------------------

The currents are those of a sign-off run's drop analysis
(``ir/NET.current.csv``, in amperes), and the metal is read from the layout
of the same run. Each wire segment carries its current over the widest
supply shape that holds the whole segment, or over the narrower end where a
segment bends through two shapes of a cell's pin. Each via segment carries
its current over the cuts of the via array nearest its nodes, within 5 um.
Macro and cell supply pins count as supply shapes. The limits are the
technology LEF's ``DCCURRENTDENSITY AVERAGE`` values, read as mA per um of
width on metal layers and mA per cut on via layers. A segment that lies on
no supply shape fails the check. Where sign-off feeds a net over its pin
shapes, as on each level's top straps, those shapes carry no modeled
current.

The slice's run needs only the power and drop checks of sign-off::

    signoff run signoff/tc_slice.toml --only power,ir -j 4 --out OUT

with ``SIGNOFF_OUT_tc_slice=OUT`` given to make.

3.4 IR drop
-----------

Each level's static drop on each supply net is read from its sign-off
report and set against that level's share, its ``ir_drop_pct`` limit. The
drops add, since the top feeds the slices' supply pins, so their sum on each
net is set against 3 %.

3.5 Antenna ratios across the slice edge
----------------------------------------

A level's antenna check sees a slice only as its abstract, which holds no
gate and no diffusion at its pins, and the kit's antenna deck credits a gate
with a diode wherever any diffusion lies on its net once every layer is
connected, even one that only a higher metal joins. A hub wire that crosses
a slice edge is therefore judged on one side of that edge only.
``checks/antenna_strict.py`` copies the kit's antenna deck into the check's
output folder and takes the diode credit step by step in that copy: at each
metal and via layer a gate counts as protected only if a diffusion reaches
its net through that layer and the ones below, the connectivity that the
deck already builds for that layer's ratio. The ratios and limits are the
kit's. Each of the deck's texts that the copy changes must be found exactly
once. The copy runs on the merged GDS of the top, the four slices included,
and the check passes when the report holds no marker in any of the deck's
31 categories, each of which must be in the report.

4 Planted faults
================

Each check is seen to fail on a planted fault. The fault cases lie in
``tests/cases``, and each make target passes only if the check fails with
the expected item, as listed below.

.. table:: Table 3. Planted faults

   ============================  ========================================  ==============================
   Make target                   Fault                                     Expected item
   ============================  ========================================  ==============================
   ``checks-flat-fault``         Hub cells and wires on the worst reset    ``FLAT MISS`` through
                                 path into slice 1 derated by ten          ``u_slice1/rst_n``
   ``checks-insertion-fault``    The cell that clocks the first register   ``INSERTION FAIL clocked``
                                 of slice 2 cut from the timing graph,     and ``INSERTION FAIL slice``
                                 and the slice's other clock buffers       in slice 2
                                 derated by three
   ``checks-area-fault``         Half the slice's standard cells removed,  ``AREA FAIL utilization``
                                 and the top SRAM mirrored so that its     (``AREA FAIL keepout`` is
                                 pin edge faces the core edge              printed beside it)
   ``checks-outline-fault``      Slice 1 moved 40 um east, and the notch   ``OUTLINE FAIL channel`` and
                                 cut 10 um too deep                        ``OUTLINE FAIL notch``
   ``checks-sources-fault``      One feed point moved by 1 um              ``SOURCES FAIL stale``
   ``checks-current-fault``      A slice rail segment carrying 1 mA        ``CURRENT FAIL`` on Metal1
   ``checks-ir-fault``           Drops of 1.4 % in the slice and 1.7 % at  ``IR FAIL`` at the top and in
                                 the top                                   total
   ``checks-antenna-fault``      One gate on a 400 um2 Metal1 plate, with  ``ANTENNA FAIL Ant.b_Metal1``
                                 a contacted diffusion that only a Metal2
                                 strap joins to the plate
   ============================  ========================================  ==============================

The flat timing fault and the insertion fault are planted in the timing
session, the area and outline faults in the database after it is read, and
the current, drop and antenna faults are input files of their own. The
antenna fault's Metal1 ratio is about 6,150, above the 200 without a diode
and below the 20,000 with one: the kit's deck, run unchanged on the same
file, reports no marker, and the strict reading fails it on Metal1 alone,
since from Metal2 up the diffusion is on the gate's net. The same gate with
its diffusion on the Metal1 plate itself passes the strict reading.
