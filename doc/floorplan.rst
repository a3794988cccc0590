.. ============================================================================
.. floorplan.rst : outline, placement and budgets of mooreite-tc
.. ============================================================================

=====================================
mooreite-tc: Floorplan and Budgets
=====================================

1 Outline
=========

The block is an L. It is a box of 3k by 2k whose northeast corner, k by k,
holds the GPU L2, so its area is 5k\ :sup:`2`. The 7 mm\ :sup:`2` target
allows k of at most 1,183 um. The outline is listed below.

.. table:: Table 1. Outline

   ====================  =========================================================
   Item                  Value
   ====================  =========================================================
   Box                   3k wide, 2k high, origin at the southwest corner
   Notch                 k by k at the northeast corner, x from 2k to 3k, y from k
                         to 2k, held by the L2
   Long leg              x from 0 to 2k, full height
   Short leg             x from 2k to 3k, y from 0 to k
   Area                  5k\ :sup:`2`
   Target                At most 7 mm\ :sup:`2`, so k at most 1,183 um
   ====================  =========================================================

Figure 1 shows the placement, north up. The dotted lines W and N are the two
cuts at which the strip's wires are counted (Section 4).

::

    y = 2k    +-----------------+   +----------------+
              |                 |   |                |
              |  u_slice0 (N)   |   |  u_slice1 (N)  |       L2 (notch)
              |                 |   |                |
    2k - h    +-- hub pins -----+   +-- hub pins ----+
              |                   :                  |
    ports,    |  strip, 2s        :   network region |  AXI4 R
    pipe 0    |                   :                  |  AXI4 AR at the corner
    at the    |                   :                  +-------------------+ y = k
    north     |                   W                    :  strip, s       |
              |                   :                    N                 |
              |                   :                    :                 |
    h         +-------------------+-- hub pins ----+   +-- hub pins -----+
              | hub block         |                |   |                 |
              | port stage,       |  u_slice2 (FS) |   |  u_slice3 (S)   |
              | registers         |                |   |                 |
    y = 0     +-------------------+----------------+   +-----------------+
              0                   k             2k-4.8 2k+4.8            3k
                  south edge: AXI4-Lite, scan, resets, clocks

Figure 1. Placement.

2 Placement
===========

2.1 Slices
----------

The four slices are instances of one GDS, placed mirrored only. A slice has
all its hub pins on one edge, the south edge in orientation N, so every
placement faces the strip. Slices 0 and 1, and slices 2 and 3, are separated
by plain channels, which hold no cell and no wire, so the slices are as wide
as the long leg permits (w = k - 4.8 um less the core margin). The channel is
set at 10 um and is 9.6 um as built, on the 0.48 um grid. The specification
allows up to 40 um. The placements are listed below.

.. table:: Table 2. Slice placements

   ============  ===========  ============  ====================  ==============  =========
   Instance      Pipe, bank   Orientation   x                     y               Hub edge
   ============  ===========  ============  ====================  ==============  =========
   ``u_slice0``  0            N             0 to k - 4.8          2k - h to 2k    South
   ``u_slice1``  1            N             k + 4.8 to 2k         2k - h to 2k    South
   ``u_slice2``  2            FS            2k - 4.8 - w to       0 to h          North
                                            2k - 4.8
   ``u_slice3``  3            S             2k + 4.8 to 3k        0 to h          North
   ============  ===========  ============  ====================  ==============  =========

In orientation N the slice's hub pins lie in three groups: the port group
(Section 4) at the west end of the edge, clock, reset and test at its middle,
and the network group at its east end. N and FS keep that order, and S
reverses it. The network groups of slices 1, 2 and 3 therefore lie within
about 600 um of each other round the notch's inner corner at x = 2k, and only
slice 0's network group, at x = k, is reached along the strip. Slice 1 takes
orientation N rather than FN, since mirrored it would turn its network group
toward slice 0 and add a second group's wires to the strip's long run. With
slice 1 in N, the wires at cut W fell from 87% and 82% of the Metal3 and
Metal5 tracks to 82% and 72% (runs 20 and 21 in ``runs/``). Slices 0 and 2
have their port groups toward the hub block.

2.2 Strip and hub logic
-----------------------

The strip runs east and west between the two rows of slices. In the long leg
it spans y = h to 2k - h, so it is 2s high, and under the notch it spans
y = h to k, s high. The hub's logic is split in two places:

- The hub block, west of cut W below the strip, holds the port stage with the
  stamp logic, the register file and its AXI4-Lite slave, commit control, the
  reset synchronizers and the committed copies of BASE. From release 1.1 it
  also holds the ATTR registers and their committed copies, which the ECO
  placed beside the register file and the commit control.
- The network region holds the request network, the return network, the
  fill path and the AXI4 master, with the AR stage's attribute registers
  of release 1.1. It ends 150 um west of the notch's inner
  corner and reaches west only as far as its cells need at 25% of its area,
  so that those cells sit by the network groups of slices 1 to 3.

This split gives the fewest wires at both cuts, because each cut then carries
only one slice's network group.

Both regions steer global placement only and are taken away before any buffer
is added, since legalization keeps every cell that is not a member outside a
region: repeaters and port buffers added later would otherwise be pushed away
from their drivers. The channels between slices hold no cells, since a
repeater there draws its wires through the slices' edges, and a band of 40 um
in front of each slice's hub pins is kept free of cells, since those pins
take every vertical track of Metal2 and Metal4 along their span. At 30% and
20 um the strip in front of slice 2's network pins asked 152% of what
detailed routing can fill and the top missed setup by 0.132 ns at sign-off
(run 37 in ``runs/``). At 25% and 40 um it asked 139% and the top met timing
(run 38). The strip under the notch, and its part 150 um west of the notch,
hold no hub logic (a soft blockage), because every wire of slice 3 passes the
notch's inner corner.

2.3 Pin edges
-------------

The pin edges are listed below. The order of the pins on each edge is given in
the integration notes, Section 4.

.. table:: Table 3. Pin edges

   ================================  ===============================================  ===================
   Edge                              Ports                                            Layers
   ================================  ===============================================  ===================
   West, y = 0 to 2k - h             ``req<p>_*`` and ``ret<p>_*``, pipe 0 at the     Metal3, Metal5
                                     north, request then return for each pipe
   Notch west, y = k to 2k - h       ``m_axi_r*``                                     Metal3, Metal5
   Notch south, x = 2k to 2k + 28.8  ``m_axi_ar*``                                    Metal2, Metal4
   South, x = 0 to k                 ``s_axil_*``, test ports, resets, clocks         Metal2, Metal4
   Slice hub edge                    Every slice port (design specification,          Metal2, Metal4
                                     Table 3)
   ================================  ===============================================  ===================

The 59 AR pins take 27.84 um, one a track of 0.48 um on Metal2 and Metal4
in turn, from 0.96 um east of the notch's inner corner. With the channel of
9.6 um, all but the first nine lie east of cut N, so about 50 AR wires
cross it beside the 1,123 of slice 3.

2.4 Layers
----------

The slices route on Metal1 to Metal5, with their grid on Metal5 and TopMetal1,
where their supply pins are. Metal5 straps cross the SRAMs' Metal4 supply
pins. The top routes signals on Metal1 to Metal5 outside the slices, and its
grid uses TopMetal1 and TopMetal2, joining the slices from TopMetal2. No top
signal can cross a slice, so every hub wire runs in the strip or a channel.
Metal2 and Metal4 run north and south at a 0.48 um pitch, so Metal1, Metal3
and Metal5 (0.42 um) carry the wires along the strip. Metal1 is free where
the strip holds no cells, but for the supply rail of each row.

The slice's abstract shows no diffusion at its pins, so neither level's
antenna check sees the other's side of a hub wire. The slice therefore puts
an antenna diode beside the first gate of every input (516 in run 96, at
most 28.0 um from the pin), and the top puts one beside every gate that a
slice output drives (2,439 on 2,420 nets in run 98, and 4 more at the ECO's
buffers). Those top nets keep their buffers from then on, since a buffer
added later would be a gate without a diode, so they are repaired before
the diodes with 40% of the load limit and 20% of the slew limit in hand. A
slice output of two loads or more gets a buffer at its pin that the
repairs keep, so that its long wire lies behind the buffer, where later
repairs can reach it (run record The recovered slice in the L of attempt
2).

3 Slice area
============

3.1 SRAMs and halos
-------------------

A slice holds seven single-port macros. Each has its pins along one long edge
and a placement halo of 5 um in front of that edge, which keeps cells off
the macro where the capture flip-flops reach the pins. The other edges take
no halo: the west edges lie on the core edge, the east edges face the
cell-free wiring channel, the SRAMs of a back-to-back pair stand 4 um apart
with no rows between them, and the top SRAM's back edge lies on the core's
north edge. The macros, halos and gaps of one slice are listed below.

.. table:: Table 4. SRAMs in one slice

   ====================================  =====  ================  ==========  ==========
   Macro                                 Count  Size (um)         Area (mm2)  Halo (mm2)
   ====================================  =====  ================  ==========  ==========
   ``RM_IHPSG13_1P_256x64_c2_bm_bist``   4      784.48 x 118.78   0.373       0.016
   ``RM_IHPSG13_1P_64x64_c2_bm_bist``    3      784.48 x 64.36    0.151       0.012
   Back-to-back gaps of 4 um             3                                    0.009
   Total                                 7                        0.524       0.037
   ====================================  =====  ================  ==========  ==========

The keep-out of the column is the macros' width times their heights, three
gaps and seven halos, 784.48 x (668.20 + 3 x 4 + 7 x 5) um = 0.5611
mm\ :sup:`2`. Up to run 79 every SRAM had its halo on all four sides, and
the keep-out was 0.5686 mm\ :sup:`2`.

The macros stack in one column 784 um wide and 715 um high with their halos,
along the slice's west edge in orientation N, with their pin edges facing
four logic bands. From south to north the column holds the tag SRAM, data
row 0, data rows 2 and 1, data row 3 and window SRAM 0, and window SRAM 1.
The tag SRAM faces the band along the hub edge, where lookups arrive. Data
rows 0 and 2 face the second band and rows 1 and 3 the third, because each
such pair takes the same half of a fill beat, so one wire of write data
serves both SRAMs of a band. The window SRAMs, written and read together,
face the last band. Each band is a soft placement blockage that holds only
the SRAMs' capture registers, which are moved to their pins after global
placement. A wiring channel 45.6 um wide and free of cells runs over the
full height between the column and the logic, and the hub pins start under
it. The slices of Table 10 (at least 1,252 um wide and 1,021 um high) leave
room beside the column for the rest of the logic.

3.2 Logic
---------

The slice's cells fill 62% of its core less the SRAMs and halos. At 16 lanes
the slice is taken as 23,000 cells of about 21 um\ :sup:`2`, 0.483
mm\ :sup:`2` in all (estimate). The lane count changes only the logic that
carries or selects texels, estimated below with ``sg13g2_sdfrbp_1``
(68.9 um\ :sup:`2`) for flip-flops, ``sg13g2_mux4_1`` (38.1 um\ :sup:`2`) for
selectors and 10 um\ :sup:`2` for other gates. All other logic is taken as
equal at both lane counts.

.. table:: Table 5. Lane-dependent logic of one slice, estimate

   ================================================  ==============  ==============
   Item                                              16 lanes        4 lanes
   ================================================  ==============  ==============
   Texel bits of the bank's response register        256 flip-flops  64 flip-flops
   Texel bits of the home's response register        256 flip-flops  64 flip-flops
   Position fields from lookup to B4                 none            112 flip-flops
   Lane select in the bank, 16:1 per bit             none            320 mux4
   Tap select in the merge                           1,280 mux4      256 mux4
   Position grouping in the splitter                 none            about 700 gates
   Cell area (mm2)                                   0.084           0.045
   ================================================  ==============  ==============

The slice's area follows in Table 6. A slice at 4 lanes is only about 5%
smaller, since 4 lanes mainly saves hub wires (Table 7).

Tables 6 to 11 are printed by the generator ``doc/strip_wires.tcl`` from the
message widths of the design specification, Table 2, and are copied here
unchanged.

.. table:: Table 6. Slice area, estimate (mm2)

   ======================================  ==============  ==============
   Item                                    16 lanes        4 lanes
   ======================================  ==============  ==============
   SRAM macros                             0.524           0.524
   Halos of 5 um                           0.062           0.062
   Lane-dependent cells                    0.084           0.045
   All cells                               0.483           0.444
   Cells at 62% utilization                0.779           0.717
   Slice                                   1.366           1.303
   ======================================  ==============  ==============

3.3 Slice for the outline of 7 mm2
----------------------------------

The L meets 7 mm\ :sup:`2` at k = 1,180.8 um, the largest step of the
7.2 um outline grid below 1,183 um, where 5k\ :sup:`2` is 6.971
mm\ :sup:`2`. The strip under the notch is narrowed to s = 242 um for that
outline, from what detailed routing can fill at cut N. Across the long leg k holds
a slice, half a channel (4.8 um) and the top's margin (2.4 um), and down the
box a slice, the strip under the notch and the top's two margins (3.78 um
each), so the slice must fit the bounds below.

.. table:: Table 6a. Slice for k = 1,180.8 um

   ==========================================  ================  ===================================
   Item                                        Value             Derivation
   ==========================================  ================  ===================================
   Slice die width                             <= 1,173.6 um     k - 4.8 - 2.4
   Slice die height                            <= 931.24 um      k - s - 2 x 3.78
   Slice core                                  <= 1,168.8 x      Slice margins of 2.4 um (5 sites)
                                               923.68 um         and 3.78 um (one row)
   Core width less height                      245.12 um         s + 4 x 3.78 - 3 x 2.4 - 4.8, so
                                                                 that both bounds bind together
   SRAM keep-out plus cells at 62 %            <= 1.0801 mm2     923.9 x 1,169.0 um before the core
                                                                 is rounded to 2,435 sites and 244
                                                                 rows
   SRAM keep-out                               0.5611 mm2        Table 4
   Routed cells                                <= 0.3218 mm2     0.62 x (1.0801 - 0.5611)
   ==========================================  ================  ===================================

The floorplan sizes the core from the synthesized cells with their scan
twins times the measured growth of the routed cells, at 62 %, and shapes it
with the difference of Table 6a. Run 79's slice held 0.3430 mm\ :sup:`2` of
routed cells, 6.6 % above the bound. The halos of Section 3.1, tie cells
shared by neighbouring SRAM pins and repairs made on legal places brought
that down to 0.3285 mm\ :sup:`2` in run 80 and 0.3311 mm\ :sup:`2` in run
81 (run record Slice area recovery). The slice that results is listed
below against the bounds.

.. table:: Table 6b. Slice as built

   ==========================================  ======================  ======================  ======================
   Item                                        Run 79 (s = 300 um)     Run 81 (s = 242 um)     Run 96 (s = 300 um)
   ==========================================  ======================  ======================  ======================
   Slice die                                   1,222.56 x 926.10 um    1,178.88 x 937.44 um    1,212.00 x 910.98 um
   Slice core                                  1,217.76 x 918.54 um    1,174.08 x 929.88 um    1,207.20 x 903.42 um
   SRAM keep-out                               0.5686 mm2              0.5611 mm2              0.5611 mm2
   Routed cells                                0.3430 mm2              0.3311 mm2              0.3295 mm2
   Utilization, area check                     62.39 %                 62.39 %                 62.22 %
   k                                           1,238.4 um              1,188.0 um              1,224.0 um
   L                                           7.668 mm2               7.057 mm2               7.491 mm2
   ==========================================  ======================  ======================  ======================

Run 81's die is 6.2 um higher than the bound of Table 6a, so k is one step
of 7.2 um above the target and the L 0.057 mm\ :sup:`2` above 7
mm\ :sup:`2`. Meeting the bound takes about 0.009 mm\ :sup:`2` fewer
routed cells than run 81 has, or 0.015 mm\ :sup:`2` less keep-out. Since
the fourth outline attempt missed, the strip under the notch stays at 300
um, and the same flow sizes the slice of run 96 for it.

4 Hub wires and strip
=====================

4.1 Cut model
-------------

Every wire between a slice and the hub is counted at two cuts across the
strip, with the hub logic placed as Section 2.2 gives:

1. Each slice's hub wires fall into a port group (quad, home ready, result,
   head, idle, rule, flush), which runs to the hub block, and a network group
   (every other message of the design specification, Table 2), which runs to
   the network region. Clock, reset, ``scan_en``, ``test_mode`` and four
   chains in and out add 12 wires for each slice and 12 for the network
   region.
2. Cut W crosses the strip at x = k, west of slices 1 and 2. It carries the
   network group of slice 0, the port groups of the pipes whose homes lie east
   of it (pipes 1 to 3), the clock, reset and test wires of slices 1 to 3 and
   of the network region, and 59 wires from the hub block to the networks.
   These carry the AXI4 master's BASE look-up (a 3-bit slot out and BASE bits
   31:5 back), the error report (valid and a 27-bit line address) and a flag
   for reads outstanding.
3. Cut N crosses the strip at x = 2k + 4.8 um, at the west edge of slice 3. It
   carries the network and port groups of slice 3 and its clock, reset and
   test wires. The AXI4 pins lie west of it (Section 2.3).
4. Each bit is one wire whatever its direction. Fields that a slice ties to a
   constant, such as the position bit at 16 lanes, are counted, because the
   hub cannot see through the slice's abstract.

The wires of one slice and the crossings at each cut are listed below.

.. table:: Table 7. Hub wires of one slice

   ======================================  ==============  ==============
   Group                                   16 lanes        4 lanes
   ======================================  ==============  ==============
   Port group, to the hub block            338             338
   Network group, to the networks          773             419
   Clock, reset and test                   12              12
   Pins on the hub edge                    1,123           769
   ======================================  ==============  ==============

.. table:: Table 8. Wires across each cut

   ====  ======================================  ==============  ==============
   Cut   Wires                                   16 lanes        4 lanes
   ====  ======================================  ==============  ==============
   W     Network group of slice 0                773             419
   W     Port groups of pipes 1 to 3             1,014           1,014
   W     Clock, reset and test, four regions     48              48
   W     Hub block to the networks               59              59
   W     Total                                   1,894           1,540
   N     Network group of slice 3                773             419
   N     Port group of pipe 3                    338             338
   N     Clock, reset and test of slice 3        12              12
   N     Total                                   1,123           769
   ====  ======================================  ==============  ==============

4.2 Strip height
----------------

The first estimate, in Tables 9 to 11, let the wires run along the strip on
Metal3 and Metal5 at 0.42 um, at no more than 70% of the tracks, so a cut of
n wires needs a strip of n x 0.42 / (2 x 0.70) = 0.3n um. The strip under
the notch is half as high as in the long leg, so s is the larger of the
height needed at cut N and half the height needed at cut W. The layout now
sizes the strip from the routed fill and from the network region's own
height (Section 5.1).

.. table:: Table 9. Strip height at 70% track use (um)

   ======================================  ==============  ==============
   Item                                    16 lanes        4 lanes
   ======================================  ==============  ==============
   Needed at cut W, long leg               568             462
   Needed at cut N, under the notch        337             231
   Strip under the notch, s                337             231
   Strip in the long leg, 2s               674             462
   Binding cut                             N               W
   ======================================  ==============  ==============

At 16 lanes the strip under the notch binds, and the long leg's strip runs at
61% track use at cut W. At 4 lanes cut W binds.

5 Outline against the target
============================

The estimate below models the widest channel that the specification allows,
40 um, and the outline follows from three conditions. A slice is w = k - 20
um wide, so that two slices and a 40 um channel fill the long leg. A slice of
area A is h = A / w high. The strip under the notch, k - h, is at least s.
Together they give::

    k^2 - (20 + s) k + 20 s - A = 0

and the L's area is 5k\ :sup:`2`. The results are listed below.

.. table:: Table 10. Outline, estimate

   ======================================  ==============  ==============
   Item                                    16 lanes        4 lanes
   ======================================  ==============  ==============
   k (um)                                  1,358           1,272
   Box, 3k by 2k (um)                      4,073 x 2,715   3,816 x 2,544
   Slice, w by h (um)                      1,338 x 1,021   1,252 x 1,041
   L area, 5k2 (mm2)                       9.22            8.09
   Over the 7 mm2 target (mm2)             2.22            1.09
   West edge below slice 0, 2k - h (um)    1,695           1,503
   West edge for 1,432 pins (um)           601             601
   Hub edge for a slice's pins (um)        539             369
   ======================================  ==============  ==============

The outline misses the 7 mm\ :sup:`2` target at both lane counts, by about
2.2 mm\ :sup:`2` at 16 lanes and 1.1 mm\ :sup:`2` at 4 lanes. Table 11 shows
what the target leaves for a slice once the strip is in place.

.. table:: Table 11. What the 7 mm2 outline leaves, estimate

   ======================================  ==============  ==============
   Item                                    16 lanes        4 lanes
   ======================================  ==============  ==============
   k (um)                                  1,183           1,183
   Largest slice (mm2)                     0.984           1.108
   Cell area that fits at 62% (mm2)        0.247           0.323
   Cells at 21 um2                         11,749          15,386
   Cell area estimated (mm2)               0.483           0.444
   ======================================  ==============  ==============

Within 7 mm\ :sup:`2` a slice could hold about 11,700 cells at 16 lanes or
15,400 at 4 lanes, against the 23,000 estimated. The pin edges are not the
limit (Table 10). The hub block, k by h, holds about 0.45 mm\ :sup:`2` of hub
cells (25,000 at about 18 um\ :sup:`2`, estimate) and has room to spare,
since the L's shape fixes its size. The 7 mm\ :sup:`2` target stays. The
outline that the first synthesis's cell area gives will join it as a goal at
RTL freeze, and the miss stands open as R16 of the Design Review.

The first floorplans came out smaller than these estimates, because the slice
needs far fewer cells than estimated (13,467 at first synthesis). The slice
is 1,236.00 by 907.20 um, k is 1,267.2 um and the L is 8.03 mm\ :sup:`2`,
still over the target (run records, Top floorplan, runs 3 and 4).

At RTL freeze the routed slice's cells take 67.46% of its core less SRAMs
and halos (0.3635 mm\ :sup:`2` of 0.5388 mm\ :sup:`2`, run 44, area
check). The outline that 62% slice utilization gives, at the same SRAM
column and cell-free channel, is listed below. It is the outline that the
limits can carry as a goal.

.. table:: Table 11a. Outline at 62% slice utilization, derived from run 44

   ======================================  =====================================
   Item                                    Value
   ======================================  =====================================
   Slice core                              1,257.68 x 918.44 um (1.1551 mm2)
   Slice                                   1,262.48 x 926.00 um
   k                                       1,288.8 um
   Top bounding box, 3k by 2k              3,866.4 x 2,577.6 um
   Strip under the notch                   351 um
   L area, 5k2                             8.305 mm2
   As built, for comparison                slice 1,236.00 x 907.20 um, k 1,267.2
                                           um, L 8.029 mm2
   ======================================  =====================================

5.1 Outline attempts
--------------------

Three kinds of change can shorten k: a strip that carries its wires in less
height, fewer wires across the binding cuts, and a slice or placement of
another shape. Each attempt below was derived from measured figures and
built at least through global routing with the slice at 62 %
utilization. The slice is sized by the floorplan so that its routed cells
fill 62 % of its core less SRAMs and halos, from the growth of run 44
(routed cell area 1.1965 times the synthesized area with scan twins), and
its shape follows the L as in Section 5.

The first reference is the flow of run 38 with the slice at 62 % (runs 45
and 46): the strip under the notch stays at 351 um, k is 1,288.8 um and the
L 8.305 mm\ :sup:`2`.

Attempt 1 sizes the strip from what the router filled. In run 38 detailed
routing carried 657 wires on Metal3 (77.8 % of its tracks) and 509 on
Metal5 (60.2 %) across cut N, and global routing 72.7 % on each, with no
overflow there. Metal1 is free in the strip but for its rail, which takes
two of the nine tracks of each row, and the top may route on it. Taking
78 % of Metal3 and Metal5 and 55 % of Metal1 gives 233 um for the 1,169
wires of cut N, and 404 um for the 2,028 of cut W in the long leg. The
slice becomes 1,193.28 x 979.02 um, k 1,224.0 um and the L 7.491
mm\ :sup:`2` (1a). Cut N then ran at 93.2 % of Metal3, 82.0 % of Metal5
and 53.1 % of Metal1 at global routing, but the long leg's strip of 480 um
overflowed: 15,058 gcell edges were short of tracks, every one of them in
the network region between slices 1 and 2, where the networks' own wires
meet the network groups of slices 0 to 2. The strip's height in the long
leg is twice that under the notch, so the network region sets both. Run 38
routed it in 710 um, and the strip is therefore held to at least 600 um in
the long leg (1b). The plain channels between slices, which hold no cell
and no wire, are cut to 10 um at the same time. The slice becomes 1,239.36
x 941.22 um, the strip under the notch 300 um, k 1,252.8 um and the L
7.848 mm\ :sup:`2`. Global routing then left no gcell edge short of
tracks (the tightest at 132 % near slice 2's network pins), with cut N at
69.0 % of Metal3, 69.8 % of Metal5 and 35.9 % of Metal1.

Attempt 2 takes wires off the binding cuts in the RTL. The port stage finds
a quad's window of 2 x 2 tiles on its request input, and the quad crosses to
its home in compact tile form (design specification, Section 4.1), 66 wires
in place of 110. The bank response also drops its home field, which the
return network no longer reads (Section 6.4). Cut N falls from 1,169 to
1,123 wires and cut W from 2,028 to 1,894 (Tables 7 and 8), which need 224
and 377 um of strip by the model of attempt 1a. Both are below the 300 and
600 um that the network region holds, so the wires alone do not shorten k.
The slice, however, loses its two axis units and 44 bits of its input
registers. Its synthesized cell area with scan twins falls from 0.2982 to
0.2851 mm\ :sup:`2`, and at 62 % the slice is 1,222.56 x 926.10 um, so k
falls by one step of 7.2 um to 1,238.4 um and the L to 7.668
mm\ :sup:`2` (runs 74 to 79). The gain comes from the slice, not from the
strip. What the network region needs is set by the texel buses of the return
network (four 262-bit bank responses in and four 262-bit responses out),
which cannot narrow at 16 lanes without taking a second cycle for a line.

Attempt 3 changes the slice. At 4 lanes a lookup returns 64 texel bits, so
cut N falls to 815 wires and cut W to 1,674, and with the model of attempt
1a and channels of 10 um the strip under the notch needs 167 um. But the
slice's cells grow rather than shrink: synthesis gives 0.3273
mm\ :sup:`2` with scan twins against 0.3038 at 16 lanes, because the lane
select in the bank and the position logic of the splitter outweigh the
narrower registers. The slice becomes 1,186.56 x 1,024.38 um (1.215
mm\ :sup:`2`, above the slice's die-area goal of 1.17), k 1,202.4 um and the
L 7.229 mm\ :sup:`2`. The model left out the 50 AR wires that cross cut N
(Section 2.3); with them cut N needs 172 um, k is about 1,205.2 um and the
L 7.262 mm\ :sup:`2`. Global routing overflowed on 27,264 gcell edges, again
in the network region of the long leg's strip of 348 um, with cut W at
84.9 % and 86.5 % of Metal3 and Metal5.

Attempt 4 moves the networks to x = k, where the network groups of slices 0
to 2 meet once slice 1 is placed in FN and slice 2 in S, partly into the hub
block's northeast corner and partly into the strip. It is derived for the
target itself. k moves on the grid of 7.2 um, and 5k\ :sup:`2` of at most 7
mm\ :sup:`2` gives k = 1,180.8 um (6.971 mm\ :sup:`2`), since 1,188.0 um
already gives 7.057 mm\ :sup:`2`. The top's margins of 2.4 um and 3.78 um and
the half channel of 4.8 um leave a slice of at most k - 7.2 = 1,173.6 um by
k - 7.56 - s. The strip is sized from detailed routing: Metal3 and Metal5 at
77.8 % (the highest fill carried across cut N, run 38) and Metal1 at half of
the seven tracks in nine that its rail leaves, so n wires need 0.42n / 1.945
um. Cut N's 1,123 wires then need 243 um, and cut E between slices 1 and 2,
which carries slice 3's wires, the port groups of pipes 1 and 2, the AXI4
wires and test wires (2,020 in all), needs 436 um of the long leg's 486. The
slice is then at most 1,173.6 x 930.24 um (1.092 mm\ :sup:`2`). The trial
built it at 1,170.24 x 929.88 um with run 79's cells, and the top at k =
1,180.8 um through global routing in five splits of the hub logic (runs 90
to 95). Each overflowed round x = k, where cut W carried 2,265 to 2,963
wires against 1,170 tracks on each of Metal3 and Metal5. Every wire of
slices 1 to 3 reaches the hub block only across x = k inside the strip, so
cut W takes the port groups of pipes 1 to 3 and at least one slice's network
group beside the networks' own cells and wires, wherever they stand (run
record Outline attempt 4). No run was taken to detailed routing.

The results are listed below, with the run record Outline attempts for
their figures.

.. table:: Table 11b. Outline attempts at 62% slice utilization

   =========  =====================  ======  ====================  ========  ==========  ==========================
   Runs       Change                 Strip,  Slice (um)            k (um)    L (mm2)     Global routing
                                     notch
                                     (um)
   =========  =====================  ======  ====================  ========  ==========  ==========================
   45, 46     Reference              351     1,260.00 x 926.10     1,288.8   8.305       no edge short
   47, 48     1a: strip from fill,   233     1,193.28 x 979.02     1,224.0   7.491       15,058 edges short in the
              Metal1                                                                     network region
   53, 54     Channels of 10 um      351     1,268.64 x 922.32     1,281.6   8.212       no edge short
   51, 52     1b: 1a with the        300     1,239.36 x 941.22     1,252.8   7.848       no edge short
              network region's
              height, channels of
              10 um
   49, 50     3: 4 lanes, with 1a    167     1,186.56 x 1,024.38   1,202.4   7.229       27,264 edges short in the
              and channels of 10 um                                                      network region
   74 to 79   2: compact quad, with  300     1,222.56 x 926.10     1,238.4   7.668       no edge short
              1b
   96 to 98   2 with the recovered   300     1,212.00 x 910.98     1,224.0   7.491       no edge short
              slice (Section 3.3)
   90 to 95   4: networks at x = k,  243     1,170.24 x 929.88     1,180.8   6.971       22,782 to 78,229 tracks
              slices 1 and 2 turned                                                      short round x = k, cut W
              and slice at 67.7 %                                                        at 88 to 106 %
              for the trial
   =========  =====================  ======  ====================  ========  ==========  ==========================

Attempt 2 on the outline of attempt 1b, with the slice of Section 3.3
sized for it, is the outline that the flow builds. None of the four
attempts meets 7 mm\ :sup:`2`. At 16 lanes the long leg's
strip must hold the network region, whose texel buses need about 600 um, and
with it the strip under the notch is half as high. Moving the networks to
x = k does not free the strip, because the wires of slices 1 to 3 reach the
hub block only through it (attempt 4). The recovered slice, 1,212.00 x
910.98 um in that outline, takes k to 1,224.0 um and the L to 7.491
mm\ :sup:`2` (runs 96 to 98), the best routed outline, against k of at
most 1,180.8 um for the target.

6 Clocks
========

The clock insertion delay counts from the ``clk`` port to every register and
SRAM clock pin across both levels. It is split between the levels, and the
port registers of each level are held close to that level's mean arrival,
because port delays count from the mean. The clock budgets are listed below.

.. table:: Table 12. Clock budgets

   ===================================================  ===================================
   Item                                                 Budget
   ===================================================  ===================================
   Insertion, ``clk`` port to any register or SRAM      At most 5.1 ns
   Top, ``clk`` port to each slice's clock pin          At most 3.1 ns
   Slice, clock pin to its registers and SRAMs          At most 2.0 ns
   Spread of arrival at the four slices' clock pins     At most 0.1 ns (planned)
   Port registers of each level, from its mean arrival  Within 300 ps, or 500 ps with macros
   Hub registers that exchange data with slices         Clocked at the slices' mean arrival
   ``cfg_clk`` tree                                     Balanced to ``clk`` at the hub
                                                        registers
   ===================================================  ===================================

The top's longest clock route runs from the ``clk`` pin, at the east end of
the hub block's south edge, to the clock pin of slice 3, about 3.1 mm at 16
lanes (estimate from Table 10). All four slice clock pins are balanced to that
arrival.

As built (run 98, flat timing of both levels at the slow corner), the top's
tree reaches the slices' clock pins between 1.012 and 1.091 ns, within the
planned spread of 0.1 ns, and each slice's tree its registers and SRAMs
1.231 to 1.575 ns behind its pin. The latest flat arrival is 2.757 ns, at a
register of the AXI4 master. The top's tree takes the slices' clock pins as
sinks with the insertion delay of their timing views, so that the hub
registers are clocked about as late as the slices' own. ``cfg_clk`` is then
delayed at its root by 16 ``sg13g2_buf_2`` until the mean arrival at its
registers (2.675 ns) meets that of ``clk`` at the hub registers (2.641 ns),
on the clock tree stage's estimate in run 98. On the routed top of run 98
the mean arrivals at slow are 2.533 ns for ``cfg_clk`` and 2.588 ns for
``clk``, as the hand-off's port check reads them from the timing views.

The ECO of release 1.1 (run 110) hangs its 129 new flip-flops and 8 clock
gates on the leaves of that tree, beside the registers and gates that they
copy, and keeps every frozen clock buffer in place. On its routed top the
slices' clock pins lie between 1.014 and 1.093 ns, the latest flat arrival
is 2.789 ns at a committed attribute flip-flop, and the mean arrivals at
slow are 2.538 ns for ``cfg_clk`` and 2.596 ns for ``clk`` (flat check on
sign-off's files, and the hand-off's port check).

7 Power
=======

The static IR drop of 3% per rail is split between the levels, since their
drops add. The grid stays within the DC electromigration limits of the
technology LEF at both levels. The split is listed below.

.. table:: Table 13. IR drop budget

   =======  =====  ==================  ============================================  ======================
   Level    Share  At 1.20 V           Measured from                                 Grid
   =======  =====  ==================  ============================================  ======================
   Slice    1.5%   18 mV on each rail  Its TopMetal1 supply pins to every cell and   Metal5, TopMetal1
                                       SRAM
   Top      1.5%   18 mV on each rail  The top's supply to the slices' pins and the  TopMetal1, TopMetal2
                                       hub's cells
   =======  =====  ==================  ============================================  ======================

8 Port delays
=============

The top's port delays count from the mean clock arrival at the port
registers, with a setup uncertainty of 0.2 ns and a hold uncertainty of
50 ps. Every input is driven by ``sg13g2_buf_4`` and every output drives
15 fF. The port registers of the quad and texel ports sit at the west edge,
those of the AXI4 master at the notch corner, and those of the AXI4-Lite
slave at the south edge. The delays, and the time that each leaves inside the
block, are listed below.

.. table:: Table 14. Port delays

   ====================================  =========  ============  ============  ================
   Ports                                 Clock      Delay, max    Delay, min    Inside, max
                                                    (ns)          (ns)          (ns)
   ====================================  =========  ============  ============  ================
   ``req<p>_*``, ``ret<p>_*``            clk        2.6           0.0           3.65
   ``m_axi_*``                           clk        2.3           0.0           3.95
   ``s_axil_*``                          cfg_clk    7.0           0.0           5.70
   Test ports, and all ports in shift    40 ns      16.0 (40%)    0.0           23.8
   ====================================  =========  ============  ============  ================

The time inside is the period less the delay and the setup uncertainty. A port
register clocked away from the mean takes that difference from it.

9 Slice port budgets
====================

9.1 Method
----------

Every slice port is driven by a register or drives one, and every hub path
from one slice register to another takes one cycle. Such a path has three
parts: the sending slice's output part, from its mean clock arrival to its
pin, the hub part from pin to pin, and the receiving slice's input part, from
its pin to its register with setup. The slice is one GDS, so its output and
input budgets, O and I, are the same in all four placements. The hub budget H
is what the cycle leaves, and it must hold the longest hub path among the
four placements:

1. The cycle less the setup uncertainty and the clock difference between two
   slices is divided as O + H + I.
2. O and I cover the port register's offset from the mean (taken as 0.5 ns,
   the larger allowance of Table 12), its clock to output or its setup, and
   the wire to the pin.
3. H is checked against the longest hub path of each kind among the four
   placements. If one does not fit, O and I of that port group are cut, and
   the slice is closed again with the same budgets for every placement.
4. Flat timing across both levels checks every crossing path. A path whose
   parts meet O, H and I but which fails flat shows a wrong clock term, and
   the budgets are derived again.

A path between a hub register and a slice takes the hub register's clock to
output in place of O. The derivation is listed below.

.. table:: Table 15. Slice-to-slice budget at the slow corner

   ======================================================  =========  ==============================
   Term                                                    Time (ns)  Basis
   ======================================================  =========  ==============================
   Period                                                  6.452      ``clk``
   Setup uncertainty                                       0.200      Specification limit
   Spread of the slices' clock pins                        0.100      Table 12 (planned)
   Derate on clock paths that two slices do not share      0.300      5% of about 3 ns on each side
                                                                      (estimate)
   Left for data                                           5.852
   O, mean arrival to output pin                           1.500      0.5 offset, about 1.0 clock to
                                                                      output and wire (estimate)
   I, input pin to register with setup                     1.200      0.5 offset, about 0.7 wire and
                                                                      setup (estimate)
   H, pin to pin                                           3.152      Remainder
   ======================================================  =========  ==============================

9.2 Longest hub paths
---------------------

With the pin order of Section 2.1 the longest hub paths are those between
slice 0 and slice 3, and between the port stage and slice 3. They are listed
below at 16 lanes, from the geometry of Table 10.

.. table:: Table 16. Longest hub paths at 16 lanes, estimate

   ========================  ===========================  =========  ==================================
   Path                      Ends                         Wire (mm)  Logic
   ========================  ===========================  =========  ==================================
   Lookup and grant          Home 0 to bank 3 and back    2.9        Stamp compare modulo 1024, grant,
                                                                     4:1 select
   Bank response             Bank 3 to home 0             2.9        Benes network, three stages
   Fill notice               Bank 3 to home 0             2.9        None
   Quad and result           Port stage to home 3 and     3.9        None, hub register at one end
                             back
   ========================  ===========================  =========  ==================================

9.3 Slice constraints
---------------------

The slice's constraints count from the mean clock arrival at its registers,
like the top's. Its own timing applies the setup uncertainty, so the output
and input delays are the period less the uncertainty and the slice's own part.
Hold budgets are zero at the slice's pins. A slice output changes no earlier
than its mean arrival plus the hold uncertainty, and a slice input holds for
data that change at its mean arrival. The difference between two slices'
clocks is covered by the hub path's own minimum delay, at the fast corner in
the shortest placement, and any hold repair is made in the hub so that the
slice stays the same in every placement. The constraints are listed below.

.. table:: Table 17. Slice port constraints

   ======================  ================  ===============================
   Constraint              Value             Derivation
   ======================  ================  ===============================
   Output delay, max       4.75 ns           6.452 - 0.2 - O
   Output delay, min       0.00 ns
   Input delay, max        5.05 ns           6.452 - 0.2 - I
   Input delay, min        0.00 ns
   Input driver            ``sg13g2_buf_4``  As at the top
   Output load             100 fF (15 fF on  Sized for the strip's first
                           ``scan_out``)     repeater
   ======================  ================  ===============================

9.4 Budgets as built
--------------------

The flat timing of release 1.1 (the hand-off's, on the flow's extraction of
the slice of run 96 and the top of run 110) finds no crossing path that
meets the budgets and fails flat, in either mode at either corner. In func
mode at the slow corner the slice's own part is over its budget at 724
slice pins, the lowest margin -0.459 ns at the result group of slice 2,
and every such path passes flat, because its hub part is shorter than its
share (integration notes, Section 6.5). The worst flat setup slack is
+0.009 ns there, from slice 3's ``scan_out[1]`` to ``scan_out[13]``, and
+0.032 ns on sign-off's extraction; the worst flat hold slack is +0.068
ns at the fast corner (+0.066 ns on sign-off's).

The top of release 1.1 drives the slice outputs with up to 0.572 pF against
the slice's 0.1 pF, and its inputs with transitions of up to 1.5 ns from
weak gates at the far end of the strip, which is where those margins go.
The status path ECO's layout (level ``mooreite_tc_eco2``) holds the slice to
its budgets with a buffer at each such pin, placed past the 40 um kept
free in front of the pins: ``sg13g2_buf_8`` behind an output, on the way to
the net's far end within the span of the slice's pins, and
``sg13g2_buf_4``, the budgets' driving cell, straight in front of an input.
The pins are those below a guard of 0.08 ns in the flat timing of run 110,
and those that the rerouting then takes below it, followed in the layout
through the slice's timing view (run record Slice Pin Budgets at the Top).
After the timing ECO, an input's buffer on a path that still misses setup
moves halfway along the wire from its driver, as ``sg13g2_buf_8``, where
that wire carries 0.1 pF or more, so that the driver and the buffer each
drive half of it. In run 124, 1,436 pins were buffered, two of the input
buffers stand halfway along their wires, and the flat timing found no slice
pin over its budget, the least margin +0.046 ns (``u_slice1/quad_low[6]``),
and no crossing path failing flat; on sign-off's extraction the least
margin is +0.041 ns at the same pin, and the budget tables of that flat
timing (``make eco2-budget-tables``) give each group's least margin in
each of the four placements.
