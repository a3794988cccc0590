.. ============================================================================
.. outline_attempts.rst : outline attempts, runs 45 to 79
.. ============================================================================

==================================================================
mooreite-tc: Slice at 62% and the outline attempts, runs 45 to 79
==================================================================

1 Cause
=======

The locked limits now hold the L's area to 7 mm\ :sup:`2` and the slice's
outline to 1,170,000 um\ :sup:`2`, and the specification's slice
utilization is 62 %. Run 44's slice used 67.46 % of its core less SRAMs and
halos, and run 38's L was 8.029 mm\ :sup:`2`. The floorplan sized the slice
for 62 % of its synthesized cells with scan twins, which the tree, the
repairs and the diodes then grew by a fifth, and it counted the wiring
channel beside the SRAMs as keep-out, which the area check counts as core.

2 Slice at 62 %
===============

The floorplan now counts the channel as core, takes the SRAMs' keep-out as
the union of their halos (0.5686 mm\ :sup:`2` against the check's 0.5689),
and scales the synthesized cell area by 1.1965, the growth of run 44. Run 45
built that slice with the strip of run 38: 1,260.00 x 926.10 um, 1,166,886
um\ :sup:`2`. Its timing repair after the clock tree went wrong: the
second buffering step took the splitter's worst path from -0.069 to
-0.842 ns and the repair never recovered, so the routed slice ended at
-0.837 ns with 1,750 more cells than run 44 and 66.25 % utilization. The
same RTL in the wider slices of runs 47 and 51 closed at +0.055 and +0.020
ns with 62.40 % (run 51), so the loss is the repair's, not the size's.

3 Attempts
==========

Each attempt is derived in Floorplan and Budgets, Section 5.1. Table 1
gives the runs, all at 16 lanes unless noted, with the slice at 62 %.

.. table:: Table 1. Outline attempts at global routing

   =====  =========================  ======  ========  =======  =========  ==================  ==================
   Run    Change                     Strip,  k (um)    L (mm2)  WNS (ns)   Edges short, worst  Cut N, Metal1/3/5
                                     notch
                                     (um)
   =====  =========================  ======  ========  =======  =========  ==================  ==================
   46     Reference                  351     1,288.8   8.305    -0.050     0, 134 %            --/70.6/73.5 %
   48     1a: strip from the routed  233     1,224.0   7.491    -1.083     15,058, 555 %       53.1/93.2/82.0 %
          fill, Metal1
   50     3: 4 lanes, with 1a and    167     1,202.4   7.229    -0.959     27,264, 379 %       47.8/89.1/83.8 %
          channels of 10 um
   52     1b: 1a, the network        300     1,252.8   7.848    -3.327     0, 132 %            35.9/69.0/69.8 %
          region's height,
          channels of 10 um
   54     Channels of 10 um only     351     1,281.6   8.212    -0.168     0, 136 %            --/78.0/71.5 %
   55     1b with the return         300     1,252.8   7.848    +0.222     0                   as run 52
          network set ahead
   =====  =========================  ======  ========  =======  =========  ==================  ==================

Runs 48 and 50 overflowed in the same place. The congestion report, binned
by 100 um, put every short gcell edge in the long leg's strip between x =
1,100 and 2,400 um, where the network region stands, and almost none under
the notch:

::

     1500 |                   .oo.              |
     1400 |        ....OOOOOOoO#OO..            |
     1300 |            OOOOOOOO##O..            |
     1200 |            OOOOOOOO#OOoo            |
     1100 |            OOOOOOOO#OOoo            |
     1000 |         . .OOOOOOOO###O....         |
      900 |         .oooooooooOOOOo....         |
           0123456789012345678901234567890123456   (x in 100 um, run 48)

So cut N carried its wires at 240 um, but the long leg's strip, twice as
high, could not hold the network region at 480 um (run 48) or 348 um (run
50). Run 52 holds the long leg's strip at 612 um and routes without a
short edge. Its slack at global routing, -3.327 ns, lay on the return
network's steering: ``u_slice2/bank_resp_home[1]`` reached slice 0 through
21 cells. With the settings loaded a cycle ahead (design specification,
Section 6.4), the same floorplan read +0.222 ns (run 55).

At 4 lanes (runs 49 and 50) the slice's synthesized cells grew from 0.3038
to 0.3273 mm\ :sup:`2`, so its outline (1,215,488 um\ :sup:`2`) is over the
slice's goal, and its ECO stage stopped on its own diode check at
``fill_valid``; the top took the slice's views of its detailed routing.

4 Routing of attempt 1b
=======================

Run 55 routed attempt 1b to its final stage: -0.034 ns and 3 router
violations. The worst path runs from ``u_slice3/bank_resp_texel[120]`` to
``u_slice0/resp_texel[120]`` through two return network gates of drive 1
(``sg13g2_a22oi_1``), the first driving 109 fF at a transition of 1.42 ns.
The ECO's setup repair tried each round and took its change back, since
timed in full it ended worse. The three violations are cut spacing between
vias at AR pins on the notch's south edge and the obstruction over the
notch, which started at the notch's edge on the layers that hold no notch
pin.

Run 56 added a transition bound of 0.75 ns to the layout constraints. Global
routing then had 819 more buffers and 530 more hold buffers, 469 gcell
edges short of tracks in front of slice 2's network pins, and detailed
routing ended with 16,246 violations, 14,000 of them within 400 um of (2,200,
1,000) um. The bound was withdrawn. Run 57 keeps the notch obstruction one
spacing away from both notch edges on every layer and ends at +0.146 ns
with no router violation.

Run 58 is the slice with the R19 fix. Its timing repair after the clock
tree and its ECO both ended worse than they began: the ECO took the
splitter's path from ``u_home.u_window.pin_valid`` to
``u_home.u_splitter.held_taps[3][10]`` from -0.453 to -1.804 ns, through
a buffer chain of 0.85 ns from the select register and a ripple of ten
gates of the window arithmetic. The splitter is the slice's critical logic
and had +0.02 to +0.06 ns in runs 44, 47 and 51, so it is being given
margin in the RTL.

Runs 59 to 63 are the top with that slice. Run 59 (+0.042 ns) read
-0.523 ns at global routing from ``u_ret_network.switches[2]``, one of four
copies of the settings whose bits each drove about 260 select pins across
the network region; with sixteen copies run 60 read +0.419 ns there and
ended at +0.007 ns. Its final stage counted 26 spacing markers between the
ends of TopMetal1 straps and the obstruction over the notch, which began one
signal spacing inside the notch. The TopMetal layers keep 2 um, and run 62
ends at +0.009 ns with no marker. Its worst paths run from a slice's bank
response through the three permuter stages and back to a home, 3.73 ns in
the hub against the hub budget of 3.15 ns, with gates of drive 1 and 2
driving 350 to 920 um of strip wire. Run 63 raised the repair margin on
the global routes to 0.45 ns and ended at -0.250 ns, so the margin went
back to 0.15 ns.

The splitter's window arithmetic now runs once, on the home's input
register, and the home keeps each quad in a tile form (design
specification, Sections 4.1 and 4.2). Synthesis moved the worst path into
the splitter from -0.542 to +0.387 ns. Run 64 added a register stage after
the return network's middle stage: the hit latency would be 14 cycles, but
the network region overflowed at global routing (4,610 gcell edges short of
tracks, up to 228 % in front of slice 1's pins) and detailed routing ended
with 21,977 violations, so the stage was not kept. Run 67 tried it again
with the long leg's strip held to 700 um; its slice, whose bank no longer
sent the response's home, read -1.573 ns before its ECO, and the ECO
stopped on the router retry setting that only the top's settings held
(now given to the slice as well). The top was not reached. Run 65 is the slice with
the tile form alone: +0.019 ns, 61.67 % utilization, 1,234.08 x 937.44 um
(1,156,876 um\ :sup:`2`). Its smaller core takes k to 1,245.6 um and the L
to 7.758 mm\ :sup:`2`. Run 66, the top on that slice, routes without a
violation and misses setup by 0.158 ns (TNS -1.10 ns) on the return
network's paths, from slice 3 to slice 3 and from slice 3 to slice 0. Flat
timing reads -0.134 ns on the same paths. That miss was closed in run 70
(run record Top grid and setup closure, Section 3).

5 Attempt 2: the compact quad
=============================

The quad crossed the strip as four pixels' coordinates, 110 wires, and the
home put it into tile form. In attempt 2 the port stage finds the window on
its request input, and the quad crosses in compact tile form, 66 wires
(design specification, Sections 4.1 and 6.1). The bank response drops its
home field. The change names the outline miss as sign-off reported it for
run 73 (``goals: outline_area_um2 7.7576e6 > 7e6``). Floorplan and Budgets,
Section 5.1, derives it: cut N falls from 1,169 to 1,123 wires and cut W
from 2,028 to 1,894, both still below what the network region's 600 um
give, so only the smaller slice can shorten k.

A check of the change before it was built found three faults (Design Review,
R25 to R27). An offset saturated at 2 lost a tap of a pixel one tile before
the window in a quad that breaks the 5x5 rule, so code 3 now marks that
tile. The miter ``tests/cases/axis_miter.sh`` proves the port stage's window
and the home's expansion equal to the former axis logic over all 2\ :sup:`48`
coordinates of one axis (``SAT proof finished - no model found: SUCCESS!``),
and fails with the saturated code and with the carry left out. The sign-off
function checks on the RTL of the change passed: throughput 2000 quads per
1,000 cycles, hit latency 13 cycles, coverage 99.44 % of lines and 99.29 %
of branches at the top and 100 % of both in the slice, mutants 28 of 30 and
18 of 20 at the top, 27 of 30 and 17 of 20 in the slice with the slice
testbench.

The runs are listed below.

.. table:: Table 2. Attempt 2, runs 74 to 79

   =====  ===========  =====================================  ==========  =========  ============================
   Run    Level        Change                                 Stage       WNS (ns)   Result
   =====  ===========  =====================================  ==========  =========  ============================
   74     tc_slice     Compact quad                           detail      +0.049     ECO stopped: ``rst_n`` lost
                                                              route                  its diode
   75     mooreite_tc  On run 74's detailed routing           global      +0.175     no edge short, cut N 65.8 %
                                                              route                  of Metal3
   76     tc_slice     ECO gives a buffered input a diode     final       -0.002     sign-off +0.003 ns, 1,222.56
                                                                                     x 926.10 um
   77     mooreite_tc  On run 76                              final       -0.132     sign-off -0.128 ns, no router
                                                                                     violation, L 7.668 mm2
   78     mooreite_tc  Buffers at slice outputs with two      final       +0.173     sign-off +0.147 ns, no router
                       loads                                                         violation, L 7.668 mm2
   79     both         Slice ECO with a fourth round, top on  final       +0.011,    no router violation, L 7.668
                       that slice                                         +0.114     mm2
   =====  ===========  =====================================  ==========  =========  ============================

The slice's synthesized cell area with scan twins fell from 0.2982 to
0.2851 mm\ :sup:`2`, and the floorplan sized it at 1,222.56 x 926.10 um
against 1,234.08 x 937.44. k fell by one step of 7.2 um to 1,238.4 um and
the L from 7.758 to 7.668 mm\ :sup:`2`. At global routing the top left no
gcell edge short of tracks (run 73: 3), with 734 tracks of overflow against
2,837, and the strip's cuts carried fewer wires:

::

    run 73   cut W  Metal3 879 (60.7 %)  Metal5 960 (66.3 %)   cut N  Metal3 495 (68.4 %)  Metal5 518 (71.5 %)
    run 75   cut W  Metal3 751 (51.2 %)  Metal5 871 (59.4 %)   cut N  Metal3 482 (65.8 %)  Metal5 481 (65.6 %)

Run 74's ECO stopped on its own check that every input keeps a diode:
``1 inputs reach a gate without a diode, first rst_n``. The ECO's electrical
repair buffered ``rst_n`` at the pin, which left the port's diode behind the
buffer. The ECO now places a diode beside the new first gate of any input
that a repair buffered, and run 76 passed with one diode added.

Run 77 missed setup by 0.132 ns. The worst path left slice 3 at
``lookup_stamp[6]`` 3.12 ns after its clock pin, into two loads and 0.163
pF of strip wire, and reached slice 1's ``bank_line[6]`` through the
arbiter. The pin buffer of run 70 went only to outputs with three loads or
more. Run 78 buffers outputs with two loads too (1,130 in all, against 116)
and ends at +0.173 ns, +0.147 ns at sign-off, with hold at +0.096 ns.

The flow's own check of the final stage, which CI runs, failed on run 76's
slice at -0.002 ns, although sign-off read +0.003 ns. Its ECO's third round
had still gained 0.015 ns, so run 79 allows a fourth, which ends at +0.011
ns. The top on that slice ends at +0.114 ns. Sign-off's ``ir`` check then
found the committed feed points off the straps of the smaller outline
(``power.sources: ['TopMetal2', 2490.2, 2423.78] lies on no wire of VSS``),
and they were written again from run 79's DEF.

The design moved to attempt 2. Run 79 is its layout, which one ``make
signoff`` from an empty build folder rebuilt with the same DEFs and signed
off whole (run record Sign-off report excerpts, Section 9).

6 Result
========

None of the attempts meets 7 mm\ :sup:`2`. The best routed outline is
attempt 2 on the strip of attempt 1b, 7.668 mm\ :sup:`2` (runs 78 and 79), bound
by the network region in the long leg's strip, which needs about 600 um for
the texel buses of the return network. Attempt 1a's strip of 233 um (7.491
mm\ :sup:`2`) and attempt 3 at 4 lanes (7.229 mm\ :sup:`2`) overflowed in
that region.
A fourth attempt, which moves the networks to x = k, overflowed at global
routing in every split of the hub logic that was tried (run record Outline
attempt 4, runs 90 to 95).
