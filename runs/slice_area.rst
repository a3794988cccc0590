.. ============================================================================
.. slice_area.rst : slice area recovery, runs 80 and 81
.. ============================================================================

=================================================
mooreite-tc: Slice area recovery, runs 80 and 81
=================================================

1 Cause
=======

At k = 1,180.8 um the L is 6.971 mm\ :sup:`2`, and with the strip under the
notch at 242 um the slice must be at most 1,173.6 x 931.24 um (Floorplan and
Budgets, Table 6a). At 62 % that leaves 0.3218 mm\ :sup:`2` for the routed
cells beside the SRAM keep-out. Run 79's slice held 0.3430 mm\ :sup:`2` of
routed cells, 1.203 times the 0.2851 mm\ :sup:`2` that synthesis gave with
scan twins, and a keep-out of 0.5686 mm\ :sup:`2`.

Most of the growth over synthesis in run 79 came from four places. The
placement repair gave every tied SRAM pin (BIST, mask and delay inputs of the
wrappers) a tie cell of its own, 1,424 cells. Timing-driven global placement
buffered and sized on rough places, 3,205 cells named ``rebuffer`` of 22,300
um\ :sup:`2` before detailed placement. The setup repair behind the clock
tree, which sizes all cells together, put a buffer between 397 of the 448
SRAM outputs and their capture registers. And every SRAM kept a 5 um halo on
its west edge (the core edge), its east edge (the cell-free channel) and,
for the top SRAM, its back edge below the core's north edge.

2 Fix
=====

The changes, in the order in which they landed:

1. Halos only in front of pin edges. Rows are cut in front of each pin
   edge and in the back-to-back gaps, the channel starts at the SRAMs' east
   edge and the top SRAM lies on the core's north edge. The keep-out falls
   from 0.5686 to 0.5611 mm\ :sup:`2`. The layout rules and the area check
   take the halo on the pin edge alone, found from the SRAM's pins, and half
   the back-to-back gap behind it.
2. Shared tie cells. After the repair in detailed placement, the tie cells
   of neighbouring pins of one SRAM and polarity are joined in groups of up
   to eight within 100 um, and their nets are held, so that later repairs
   keep them. The slice keeps 490 tie cells, 188 of them at SRAM pins.
3. The core's shape. The floorplan set its width less height to s - 1 um
   with margins of 2.0 um; with the rounded margins of slice and top the
   difference is s + 3.12 um, as the area check reckons it, and both of the
   L's bounds then bind together.
4. Repairs on legal places. The slice keeps timing-driven global placement
   from buffering and sizing (``-keep_resize_below_overflow 0``), and the
   SRAM output nets are held through the repairs of the tree stage, as the
   ECO holds them through its electrical repair. Without the buffers the
   worst SRAM capture path at the tree stage went from +0.244 to +0.386 ns.
5. The cell growth, 1.1521, from run 80.

Synthesis was also asked to group tied pins behind buffers (eight a buffer).
The placement repair removed the 366 buffers and split the ties again, so
the grouping is made in detailed placement instead and synthesis is as it
was.

3 Results
=========

Runs 80 and 81 are both built with the strip under the notch forced to 242
um in a copy of the outline settings that was not committed, since the
outline of k = 1,180.8 um is not yet in them. Run 80 has changes 1 to 4 and
the growth of run 44 (1.1965); run 81 adds the growth of run 80. The routed
cells by kind are listed below (um\ :sup:`2`, fill left out, read from the
final databases).

.. table:: Table 1. Routed cells of the slice (um2)

   ==========================================  ===========  ===========  ===========
   Kind                                        Run 79       Run 80       Run 81
   ==========================================  ===========  ===========  ===========
   Synthesized cells as sized by the repairs   276,460      283,544      281,061
   Tie cells                                   10,335       3,556        3,556
                                               (1,424)      (490)        (490)
   Timing repair buffers                       21,566       867          7,381
   Electrical repair buffers                   5,267        13,194       10,364
   Clock tree                                  11,026       10,903       10,589
   Hold buffers                                4,641        2,876        4,264
   Input port buffers                          5,320        4,688        5,293
   Output port buffers                         5,530        6,082        5,790
   Port diodes                                 2,814        2,809        2,809
   Total                                       342,960      328,519      331,106
   ==========================================  ===========  ===========  ===========

The slice and its timing follow. The flow's figures are those of the final
stage on its own extraction, and the sign-off figures those of ``signoff
run signoff/tc_slice.toml --only slack,electrical,routing`` on run 81.

.. table:: Table 2. Slice as built

   ==========================================  =====================  =====================  =====================
   Item                                        Run 79                 Run 80                 Run 81
   ==========================================  =====================  =====================  =====================
   Strip under the notch                       300 um                 242 um                 242 um
   Slice die                                   1,222.56 x 926.10 um   1,188.48 x 945.00 um   1,178.88 x 937.44 um
   SRAM keep-out                               0.5686 mm2             0.5611 mm2             0.5611 mm2
   Growth over synthesis                       1.203                  1.152                  1.161
   Utilization, area check                     62.39 %                59.89 %                62.39 %
   k, L                                        1,238.4 um,            1,202.4 um,            1,188.0 um,
                                               7.668 mm2              7.229 mm2              7.057 mm2
   Flow setup and hold, worst of slow and      +0.011, +0.088         +0.022, +0.086         +0.016, +0.063
   fast (ns)
   Flow setup, slow / typical / fast (ns)      not timed apart        not timed apart        +0.016 / +0.467 /
                                                                                             +0.721
   Flow hold, slow / typical / fast (ns)       not timed apart        not timed apart        +0.297 / +0.145 /
                                                                                             +0.063
   Sign-off setup, slow / typical / fast (ns)  +0.003 / +0.469 /      not run                +0.015 / +0.473 /
                                               +0.715                                        +0.725
   Sign-off hold, slow / typical / fast (ns)   +0.329 / +0.185 /      not run                +0.305 / +0.150 /
                                               +0.088                                        +0.066
   ==========================================  =====================  =====================  =====================

On run 81 sign-off's checks of macros, grid, placement, antennas, power,
IR drop (0.198 % on VDD, 0.168 % on VSS), DRC and LVS passed too, each run
alone with ``--only``, as did its early run on the placed DEF. The layout
rules, the flow's clean check and the equivalence of the final netlist
with the RTL passed, and the planted faults of the rules and the area check
failed as they must.

The flow's typical corner of run 81 was timed apart, one corner a session,
on the final extraction scaled as the ECO scales it. The area check on run
81 reads::

    AREA PASS keepout 561060 um2 of SRAMs and halos, 561100 um2 in the floorplan's record
    AREA PASS utilization 62.39 % of the core less SRAMs and halos, target 62 % within 0.5 points
    AREA OUTLINE as built: slice 1178.88 x 937.44 um, k 1188.0 um, box 3564.0 x 2376.0 um, L 7.057 mm2

and the ECO of run 81::

    before     setup  -0.024 ns  total   -0.053 ns  hold   0.081 ns  total    0.000 ns
    round 1    setup  -0.067 ns  total   -0.174 ns  hold   0.040 ns  total    0.000 ns
    round 3    setup   0.016 ns  total    0.000 ns  hold   0.063 ns  total    0.000 ns

The worst setup path at sign-off is still a port path. In run 79 it ran from
``quad_slot[1]`` to ``u_home.u_skid.entry_data[53]`` (+0.003 ns), in run 81
from ``fill_data[104]`` through a hold buffer and the input buffer, which
drives 78 fF to ``u_bank.u_fill.beat_data[104]`` (+0.015 ns). The worst
hold path at the fast corner runs from ``u_bank.u_misses.entry_line[77]``
to the scan input of ``u_bank.u_fill.beat_data[103]`` (+0.066 ns).

4 Trials not kept
=================

Five further builds were made on the way to run 80, each with the
floorplan of the old shape at the growth of run 44. They are recorded here
and not in the table of runs.

.. table:: Table 3. Trials

   ========================================  ===========  ==========================================
   Build                                     Routed       Result
                                             cells (um2)
   ========================================  ===========  ==========================================
   Halos of change 1 alone                   339,893      Setup +0.020 ns, hold +0.088 ns
   Changes 1 and 2                           334,918      Setup +0.022 ns, hold +0.087 ns
   Changes 1, 2 and placement of change 4    330,838      Setup +0.021 ns, hold +0.079 ns; kept
   The same, with repairs that give spare    343,165      Setup +0.006 ns: the ECO bought back
   slack for area in detailed placement                   more than placement saved
   Clock tree of buf_2 and buf_4 alone       326,042 by   Setup -0.085 ns and latency up to 1.99
                                             the tree     ns behind the tree; stopped there
   ========================================  ===========  ==========================================

Synthesis at high effort kept its build of medium effort, which it rated
better, and a power recovery pass in detailed placement was taken back by
the repair itself, so neither changed the netlist.

5 Open
======

Run 81 misses the slice's bound by 6.2 um of height: k is 1,188.0 um and the
L 7.057 mm\ :sup:`2`. About 0.009 mm\ :sup:`2` fewer routed cells are
needed. What is left is mostly fixed by the design: the flip-flops
(3,133 scan flip-flops, about 0.20 mm\ :sup:`2`), the buffers that the
kit's fanout limit of 8 asks for on ``scan_en`` and ``rst_n`` (about 5,200
um\ :sup:`2`), the clock tree, one buffer and one diode at every port, and
the hold buffers at the fast corner. The growth also moves by about 2,600
um\ :sup:`2` between runs of the same settings on dies of different size
(runs 80 and 81). The 4 um back-to-back gaps (0.0094 mm\ :sup:`2` of
keep-out) and the 5 um pin-edge halos were not changed.

Not run: the whole sign-off and its checks of function, gate-level
simulation, crossings, corners, clocks and goals (no RTL changed), and a
build with the committed outline settings, whose strip under the notch is
still 300 um. The fault case of the area check now plants two faults, and
its make target asserts only the utilization item; the keep-out item was
seen to fail on run 81 (``AREA FAIL keepout 555616 um2``).
