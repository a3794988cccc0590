.. ============================================================================
.. integration.rst : notes for the GPU integrator
.. ============================================================================

==================================
mooreite-tc: Integration Notes
==================================

1 Design
========

mooreite-tc is delivered as one hard block, an L whose notch holds the GPU L2.
The four texture address and filter units meet it at the west edge, the L2
abuts the notch's west and south edges, and the AXI4-Lite registers, scan,
clocks and resets are on the south edge. The behaviour at the ports is given
in the interface specification, and the outline and budgets in Floorplan and
Budgets.

2 Clocks
========

The block has two functional clocks, both on the south edge. They are listed
below.

.. table:: Table 1. Clocks

   =============  ====================  ===============================================
   Port           Frequency             Drives
   =============  ====================  ===============================================
   ``clk``        155 MHz, 6.4516 ns    Core, request and return ports, AXI4 master
   ``cfg_clk``    77.5 MHz, 12.9032 ns  AXI4-Lite slave and register file
   Both, shift    25 MHz, 40 ns         Scan chains, both clocks in phase
   =============  ====================  ===============================================

``cfg_clk`` is made outside the block by dividing ``clk`` by two. Its rising
edges must reach the block's port together with those of ``clk``, because the
paths between the two domains inside the block are timed as synchronous. The
integrator's constraints should define ``cfg_clk`` as a clock generated from
the ``clk`` source with a division of two, and time the divider's output to
the port with the latency of ``clk``. The block's views assume no difference
between the two arrivals, and any difference is taken from the slack of the
paths between the domains, which the block's flat timing reports.

The insertion delay from ``clk`` to any register or SRAM inside the block is
at most 5.1 ns (Floorplan and Budgets, Section 6). In release 1.1 (run
110, the ECO on run 98) the latest arrival is 2.789 ns at the slow corner
and 1.248 ns at the fast corner, at a flip-flop of the committed read
attributes, from the flat insertion check of both levels on sign-off's
files. The block gates its own clocks, and
both clocks must run whenever a reset is released.

3 Resets
========

The two resets are listed below. Both are active low and on the south edge.

.. table:: Table 2. Resets

   ==============  =============  ================================================
   Port            Domain         Also resets
   ==============  =============  ================================================
   ``rst_n``       ``clk``        The AXI4 master, as its ARESETn
   ``cfg_rst_n``   ``cfg_clk``    Nothing outside the register file
   ==============  =============  ================================================

The rules are:

1. Either reset may be asserted at any time, without regard to its clock. It
   is released inside the block through a two-stage synchronizer on its own
   clock, so that clock must run for the release to take effect.
2. The L2's AXI4 slave port must be reset with ``rst_n``. The master drops
   ARVALID and RREADY at once and leaves reads in flight unanswered.
3. Quads accepted before ``rst_n`` is asserted are lost and never returned.
   The address and filter units should be reset with ``rst_n``, or must expect
   no return for those quads.
4. While ``rst_n`` is asserted, and until the core has loaded the register
   values after it, every ``req<p>_ready`` is low. While ``cfg_rst_n`` is
   asserted, every AXI4-Lite ready and valid output is low.
5. A reset of the register domain alone returns every register to its reset
   value, and the core commits those values when the reset ends. A reset of
   the core domain alone keeps the registers, and the core loads them when it
   leaves reset.
6. The resets may be released in either order. ``req<p>_ready`` rises only
   once both are released and the load has completed.
7. In functional mode ``scan_en`` and ``test_mode`` must be low, because
   ``test_mode`` takes the reset synchronizers out of the reset path.

4 Pin order
===========

4.1 Order files
---------------

The signal pins lie on four edges of the L: the west edge, the notch's west
and south edges, where the L2 abuts the block, and the south edge. No signal
pin lies on the north or east edge. ``make handoff`` writes an order file for
each edge from the top's final DEF (``pins/west.csv``, ``pins/notch_west.csv``,
``pins/notch_south.csv`` and ``pins/south.csv``), and ``pins/summary.txt``
gives the span of each group. The columns of the order files are listed
below.

.. table:: Table 3. Columns of the pin order files

   ============================  ============================================================
   Column                        Content
   ============================  ============================================================
   ``order``                     Position along the edge from 1, counted from the end that
                                 Sections 4.2 to 4.4 name
   ``pin``                       Port name, one bit a row
   ``group``                     ``req<p>``, ``ret<p>``, ``axi_r``, ``axi_ar``, ``axi_lite``,
                                 ``test``, ``resets`` or ``clocks``
   ``direction``                 ``input`` or ``output``
   ``edge``                      ``west``, ``notch_west``, ``notch_south`` or ``south``
   ``layer``                     Metal layer of the pin shape
   ``x_um``, ``y_um``            Centre of the pin shape, from the block's southwest corner
   ``x_min_um`` to ``y_max_um``  Corners of the pin shape
   ============================  ============================================================

Within a group the ports follow the order of Sections 4.2 to 4.4, and every
bus starts with bit 0 at the end where its edge's order starts. Each pin is
0.2 um wide and reaches 0.8 um into the block. Neighbouring pins alternate
between the two layers of their edge. The positions below are those of the
top as placed by run 98, read from the order files. The ECO of release 1.1
(run 110) keeps every pin: its sign-off finds no change to ports, pins or
pin order against run 98.

4.2 West edge
-------------

The west edge holds the request and return ports of the four pipes, pipe 0
at the north. Each pipe has its request port above its return port, in the
order ``valid``, ``ready``, ``slot``, ``u``, ``v`` for the request and
``valid``, ``texel`` for the return. The pins are on Metal3 and Metal5 at a
pitch of 0.42 um. The groups are listed below, from the north.

.. table:: Table 4. West edge, from the north

   =====  ====  ==========  ====  ============  ===========  =========
   Order  Pipe  Group       Pins  First y (um)  Last y (um)  Span (um)
   =====  ====  ==========  ====  ============  ===========  =========
   1      0     ``req0_*``  101   1399.86       1357.86      42.00
   102    0     ``ret0_*``  257   1357.44       1249.92      107.52
   359    1     ``req1_*``  101   1026.90       984.90       42.00
   460    1     ``ret1_*``  257   984.48        876.96       107.52
   717    2     ``req2_*``  101   654.36        612.36       42.00
   818    2     ``ret2_*``  257   611.94        504.42       107.52
   1075   3     ``req3_*``  101   281.40        239.40       42.00
   1176   3     ``ret3_*``  257   238.98        131.46       107.52
   =====  ====  ==========  ====  ============  ===========  =========

Each pipe's 358 pins take 149.94 um, and the pipes start about 373.0 um
apart.

4.3 Notch edges
---------------

The AXI4 read master's pins sit at the notch's inner corner, at x = 2448.00
um and y = 1224.00 um. The read data channel is on the notch's west edge,
from the corner northward, and the read address channel is on the notch's
south edge, from the corner eastward. The groups are listed below.

.. table:: Table 5. Notch edges, from the corner

   ===========  =============================================================  ====  ==========  =========  =========  =======  ==========
   Edge         Ports, in order                                                Pins  First (um)  Last (um)  Span (um)  Layers   Pitch (um)
   ===========  =============================================================  ====  ==========  =========  =========  =======  ==========
   Notch west   ``m_axi_rvalid``, ``m_axi_rready``, ``m_axi_rid[4:0]``,        138   y 1239.00   y 1296.54  57.54      Metal3,  0.42
                ``m_axi_rresp[1:0]``, ``m_axi_rlast``, ``m_axi_rdata[127:0]``                                          Metal5
   Notch south  ``m_axi_arvalid``, ``m_axi_arready``, ``m_axi_arid[4:0]``,     59    x 2448.96   x 2476.80  27.84      Metal2,  0.48
                ``m_axi_araddr[31:0]``, ``m_axi_arlen[7:0]``,                                                          Metal4
                ``m_axi_arsize[2:0]``, ``m_axi_arburst[1:0]``,
                ``m_axi_arcache[3:0]``, ``m_axi_arprot[2:0]``
   ===========  =============================================================  ====  ==========  =========  =========  =======  ==========

The read data pins start 15.00 um north of the corner. The read address
pins take one track each, on Metal2 and Metal4 in turn, so they need 27.84
um. The last 51 of them, from ``m_axi_araddr[1]`` on, lie at or east of
x = 2k + 4.8 um (2452.80 um), the west edge of slice 3, above the strip in
front of slice 3.

4.4 South edge
--------------

The south edge holds the remaining ports along the hub block. The clocks are
at its east end, nearest the slices. The pins are on Metal2 and Metal4, and
the groups are listed below, from the west.

.. table:: Table 6. South edge, from the west

   =====  =========  =============================================================  ====  ============  ===========  =========
   Order  Group      Ports, in order                                                Pins  First x (um)  Last x (um)  Span (um)
   =====  =========  =============================================================  ====  ============  ===========  =========
   1      AXI4-Lite  ``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``, ``s_axil_ar*``,  98    20.16         798.24       778.08
                     ``s_axil_r*``, each channel as in the interface
                     specification, Table 6
   99     Test       ``scan_en``, ``test_mode``, ``scan_in[20:0]``,                 44    806.40        1151.04      344.64
                     ``scan_out[20:0]``
   143    Resets     ``cfg_rst_n``, ``rst_n``                                       2     1159.20       1167.36      8.16
   145    Clocks     ``cfg_clk``, ``clk``                                           2     1175.52       1183.20      7.68
   =====  =========  =============================================================  ====  ============  ===========  =========

5 Port timing
=============

The port delays are given in Floorplan and Budgets, Section 8, Table 14. They
count from the mean clock arrival at the block's port registers. Outside the
block, the path into an input may use up to its input delay after that
arrival, and the path from an output may use up to its output delay before
the next edge. The minimum delays are zero, so an input may change as early as
that arrival, and the register behind an output must hold with no delay after
it. The block's Liberty views carry the arrival at the port registers, so a
path through a port is timed at the integrator's level with no further
figure.

In the sign-off of release 1.1 (run 110) every port register is clocked
close to that mean. At the slow corner the top's registers lie within 0.126
ns of it on ``clk`` and 0.049 ns on ``cfg_clk``, and the slice's within
0.173 ns, all against 0.5 ns. The same sign-off gives the top a worst setup
slack of +0.050 ns at the slow corner and a worst hold slack of +0.066 ns at
the fast corner, timed with the slice's views.

The delays assume that every input is driven by ``sg13g2_buf_4`` and every
output drives 15 fF. A weaker driver or a larger load must be timed again
with the block's views. The AXI4 delay is the tightest, because the L2 abuts
the notch, so the L2's registers on these paths should sit at its edge. The
return ports have no ready. The filter unit takes one return in every cycle,
and its address unit sends a quad only when it has room for the result.

6 Hand-off views
================

6.1 Files
---------

``make handoff`` builds the views of both levels into ``build/handoff`` from
the final databases of the slice and the top and nothing else. In release
1.1 the top's database is the read attribute ECO's (run 110, in
``build/mooreite_tc_eco``), and the slice's is run 96's. It reads them
as they are. Only a database that is missing is made by the flow first, so
that the files handed off are those that sign-off read. The files are listed
below. ``LEVEL`` is ``tc_slice`` or ``mooreite_tc``.

.. table:: Table 7. Files of the hand-off

   ==================================  =====  ==================================================  ========================
   File                                Level  Content                                             Made from
   ==================================  =====  ==================================================  ========================
   ``gds/tc_slice.gds``                Slice  Layout                                              The flow's ``final.gds``
   ``gds/mooreite_tc.gds``             Top    Layout with the four slices merged                  The flow's ``final.gds``
   ``lef/tc_slice.lef``                Slice  Abstract: outline, pins, supply pins on TopMetal1,  The flow's slice views
                                              Metal1 to TopMetal1 blocked
   ``lef/mooreite_tc.lef``             Top    Abstract of Section 6.3                             ``final.odb`` and
                                                                                                  ``final.def``
   ``lib/LEVEL_CORNER.lib``            Both   Timing view at ``slow``, ``typ`` and ``fast``, one  The slice's flow views,
                                              corner a session, with both clock trees propagated  the top's ``final.odb``
   ``verilog/LEVEL.v``                 Both   Final netlist with the scan chains stitched         The flow's ``final.v``
   ``spef/LEVEL_CORNER.spef``          Both   Parasitics at each corner's RC (Section 6.4)        The flow's extraction
   ``sdc/LEVEL_MODE.sdc``              Both   Constraints of ``func`` and ``shift``, resolved     ``constraints/`` and
                                              (Section 6.4)                                       ``final.odb``
   ``pins/EDGE.csv``                   Top    Pin order of each edge (Section 4)                  ``final.def``
   ``pins/summary.txt``                Top    Order and span of each pin group                    ``final.def``
   ``timing/tc_slice_budgets.rst``     Both   The slice's port budgets beside flat setup and      Flat timing
                                              hold, a table for each port group
   ``timing/flat_timing.rst``          Both   Flat timing: worst path of each class, clock        Flat timing
                                              arrivals, crossing paths against the budgets
   ``timing/classes_MODE_CORNER.rpt``  Both   Each class's worst path in full                     Flat timing
   ``timing/flat_budgets.txt``         Both   Items of the flat timing check                      Flat timing
   ``checks/lef_gds.txt``              Top    The top's abstract read back against its GDS        Hand-off files
   ``checks/port_timing.*``            Top    The top's views against the port delays             Hand-off files
   ``MANIFEST.csv``                    Both   Every file with its level, run, commit, source,     Hand-off files
                                              size and SHA-256
   ==================================  =====  ==================================================  ========================

``MANIFEST.csv`` gives for each file the run of its level, the last commit
that changed a file from which that level's databases were built, and
whether the whole sign-off run of a level read that file or the file it was
made from. The top is dated by the stamps of the frozen top's stages and of
the ECO's, so that a change to either dates it. For release 1.1 this is
commit 8334257 for the slice (run 96) and commit 699a5f4 for the top (run
110), whose change to the ECO's patch stage is a comment. The hand-off of release 1.0 was made at commit d98207a after its whole
sign-off, and its manifest finds 15 of its 37 files read by a sign-off run
or made from a file that one read. The other 22 (Liberty, SDC, pin orders
and check reports) are made for the integrator alone. The hand-off of
release 1.1 was made the same way at commit d4fb5fa, after the whole
sign-off of the three levels at the release commit 699a5f4 (run record
Sign-off report excerpts, Section 14), in 61 s with four threads, and its
manifest again finds 15 of 37 files read by a sign-off run or made from
one, the top's against the ECO level's run. Its 37 files have the same
SHA-256 as those of the hand-off made at commit 447aa0f after the sign-off
at commit 3afc776 (Section 12 of that record).

The ECO's final DEF, from which the pin order and the top's abstract are
read, writes every cell of the frozen database as FIXED, because the ECO
fixes them in place so that its timing repair cannot move them. The new
cells are PLACED. A flow that reads the DEF must not take FIXED there as a
placement that the integrator asked for. The make variables at the head of
the hand-off target give release 1.0's top in place of the ECO's.

6.2 Timing views
----------------

The views are written from the routed databases with both clock trees
propagated, so that every arc carries the clock insertion up to the block's
registers. Each corner is written in a session of its own, because with
several corners loaded the fast view takes the slow corner's clock to
output. The constraints of these sessions have no driving cell, since the
driver's delay would otherwise enter every arc, and they leave the test
controls free, so that the views hold the scan paths too. The slice's views
are the views that the top was built and checked with. The top's views hold
the slices as their own views. The corners are listed below.

.. table:: Table 8. Corners of the views

   ========  =============  =============  =================
   Corner    Cells          SRAM models    Capacitance scale
   ========  =============  =============  =================
   ``slow``  1.08 V, 125 C  1.08 V, 125 C  1.12
   ``typ``   1.20 V, 25 C   1.20 V, 25 C   1.00
   ``fast``  1.32 V, -40 C  1.32 V, -55 C  0.88
   ========  =============  =============  =================

The top's views carry the port timing of Floorplan and Budgets, Section 8.
Measured from the mean clock arrival at the top's registers (2.596 ns for
``clk`` and 2.538 ns for ``cfg_clk`` at slow in run 110), each input's setup
and hold and each output's delay leave the port delay of its interface
outside the block. The test ports are held
to their budget in scan shift, where they change, and the resets, whose
bound is a maximum delay from the pin, are not held to a port delay. The
views carry no derate for on-chip variation, which the integrator's own
timing adds.

6.3 Top abstract
----------------

The top's abstract is the layout tool's abstract with its obstructions drawn
again. Its size is the 3,672.0 by 2,448.0 um box (run 98, kept by the ECO
of run 110), and the L is
given as a polygon on the ``OVERLAP`` layer, so that the L2 can be placed in
the notch. Every signal pin is in the abstract, and ``VDD`` and ``VSS`` are
pins on the top's TopMetal2 straps. Each layer from Metal1 to TopMetal2 is
blocked over the L less its pin shapes, so that every signal pin is open at
the block's edge and every supply strap is open to the integrator's
TopMetal2 grid. The notch is blocked on every layer as the final DEF blocks
it for the L2. On Metal2 to Metal5 those blockages stop 0.22 um from the
notch edges, the clearance that the layout left between the notch pins and
the L2.

6.4 Parasitics and constraints
------------------------------

The flow extracts each level once and writes the extraction three times,
with the capacitance scale of Table 8 in the unit line (``*C_UNIT 1.12 PF``
at slow). Resistance is the same at all corners. A reader must apply the
scale of the unit line, as the flow's own timing and the flat timing do.
The slice's parasitics of run 68 gave 19 nets more than one entry, which
the flow's timing sums. Those of runs 79, 98 and 110 give every net one
entry.

The constraints are the project's own, read in each mode on the final
database after its extraction and written out with every choice made: the
mode's clocks and case analysis, and each port delay with the register of
the routed tree that the sign-off command's procedure chose as its
reference at the slow corner. They need nothing outside the file. Read back
on the final databases at the slow corner, each gives the same worst setup
and hold slack as the constraints that it came from, at both levels in both
modes.

6.5 Checks
----------

``make handoff`` fails when one of its checks fails, except that a failing
flat timing check is reported in the flat timing files and does not stop
the hand-off. The checks and their results are listed below.

.. table:: Table 9. Checks of the hand-off of release 1.1, runs 96 and 110

   ===========  =====================================================  ================================================
   Check        Rule                                                   Result
   ===========  =====================================================  ================================================
   Read-back    The top's LEF and GDS give the same size and L, every  Passed: 1,824 shapes of 1,777 pins, an L of
                LEF pin shape is a GDS pin shape with its name, and    7,490,880.0 um2 in both
                the GDS has no other pin shape
   Port timing  The top's views meet the port delays of Floorplan      Passed. Least margins +0.187 ns setup and
                and Budgets, Section 8, from the mean clock arrival    +1.223 ns output at slow, +0.049 ns hold and
                at the top's registers                                 +0.142 ns output hold at fast
   Flat timing  No crossing path passes its budgets and fails flat,    Passed. Worst flat setup +0.009 ns (func, slow),
                and no flat slack is negative                          hold +0.068 ns (fast)
   ===========  =====================================================  ================================================

The port timing check's least setup margin lies at ``m_axi_arready``,
which now also loads the AR stage's attribute registers, and its least hold
margin at ``s_axil_bready``, whose register's next state the ECO rebuilt.
The flat timing of the hand-off reads the flow's extraction, and its worst
setup path runs from slice 3's ``scan_out[1]`` to ``scan_out[13]``
(+0.009 ns; +0.032 ns on sign-off's extraction, Section 5.3 of the README
lists it).

In func mode at the slow corner of run 110 the slice's own part of a
crossing path exceeds its budget at 724 slice pins, although every such
path passes flat, because the hub's part of it is shorter than its share.
The top loads some slice outputs well beyond the 100 fF that the slice's
constraints assume. The budget tables in ``timing/tc_slice_budgets.rst``
give the least margin of each port group in each placement, the lowest
-0.459 ns at the result group of slice 2.

``make handoff-faults`` plants a fault in each of the hand-off's own checks
after its inputs are read and passes only when each fails on it: a moved pin
and a deeper notch in the read-back, one nanosecond more setup on
``req0_valid`` in the slow view, a request pin of pipe 0 among those of pipe
1 in the pin order, a lost pin in the abstract, swapped slow and fast
parasitics, and a file missing from the manifest's list. The slice's port
budgets are derived in Floorplan and Budgets, Section 9.

7 Scan
======

Every flip-flop is on one of 21 scan chains, and no chain mixes the two
clock domains. The chains are listed below, with their lengths in the
final netlists of runs 96 and 110 as the scan flush measured them. The ECO
put its 129 new flip-flops on chains 16 (70, on ``clk``) and 20 (59, on
``cfg_clk``).

.. table:: Table 10. Scan chains

   ==========================  ===========  ================================  ==========================
   Chains                      Clock        Contents                          Flip-flops, runs 96, 110
   ==========================  ===========  ================================  ==========================
   0 to 15                     ``clk``      Slice s on chains 4s to 4s + 3    783, and 784 on 4s + 3
   16 to 19                    ``clk``      Hub                               949 on 16, 879 on 17 and 18,
                                                                              880 on 19
   20                          ``cfg_clk``  Register file                     404
   ==========================  ===========  ================================  ==========================

The chains shift at 25 MHz, with both clocks at 40 ns and in phase. During
shift ``scan_en`` and ``test_mode`` are high, and ``rst_n`` and ``cfg_rst_n``
are held high, because ``test_mode`` connects the reset ports straight to the
flip-flops. The SRAMs are disabled while ``test_mode`` is high. The chain
lengths and order are those of the hand-off netlist, and the longest chain
takes 949 shift cycles (880 in release 1.0). The block is timed in two modes, functional and
scan shift.

8 Programming
=============

The registers are given in the interface specification, Section 6. A driver
brings the block up and uses it as follows:

1. Start both clocks, assert both resets, and release them in either order.
2. Write BASE0 to BASE7 for the slots in use. The slave takes one write at a
   time, and the response of a BASE write comes only after the new value has
   been committed.
3. After the last write response, send quads. Every quad accepted after a
   response uses the value that it committed.
4. To change texture data, let the quads that read it return, write the new
   data into the L2, write 1 to CONTROL.INVALIDATE, and wait for the write
   response before sending quads that read the new data. No line held before
   the invalidate is used again.
5. When STATUS.ERROR is set, ERROR_ADDR holds the byte address of the first
   line whose read the L2 answered with SLVERR or DECERR on either beat, and
   that line reads as zero texels until it is fetched again, after its
   eviction or a commit. Clear ERROR by writing 1 to it, and invalidate to
   fetch the line again. STATUS.RULE reports a quad that broke the 5x5 rule
   and is cleared the same way. Both can lag the event by up to 8
   ``cfg_clk`` cycles, counted for ERROR from the line's last beat and for
   RULE from the quad's return (interface specification, Section 6.2).
6. After a register reset alone, BASE0 to BASE7 are zero in the core too, so
   write them again before sending quads. After a core reset alone, the core
   reloads the programmed values itself, and only the quads in flight are
   lost.

From release 1.1 each slot also has ATTR (interface specification, Sections
6.1 and 12), which gives the ARCACHE and ARPROT of its L2 reads. Write ATTR
with BASE for each slot in use (step 2): slots that hold safety textures in
secure memory take their ARPROT there, and the L2 is told through ARCACHE
which slots to allocate. At reset every ATTR is 0x0000_0003, which reads as
release 1.0 did. A write with bit 1 clear stores ARCACHE bits 3:2 as zero.
ID reads 0x4D54_4302 in release 1.1. Ports, pins, pin order, outline and
the timing of each port in cycles are those of release 1.0: the ECO's
sign-off holds ports, pins, pin order and outline to run 98's (run record
Read Attribute ECO), and its views meet the same port delays (Section 6.5).
``m_axi_arcache`` and ``m_axi_arprot`` were driven by tie cells in release
1.0 and are now driven from the AR stage's registers through output
buffers, timed as every other AR output.

Every BASE or ATTR write and every invalidate stops all four request ports,
within 10 ``cfg_clk`` cycles of its handshake, until the accepted quads have
returned and the L2 reads have completed, so they are best made between
draws. While the core is in reset (STATUS.CORE_RESET high), a
write is answered at once and takes effect when the core loads the registers.

9 Power
=======

The block has one supply, ``VDD`` and ``VSS`` at 1.20 V. The top's grid
runs on TopMetal1 (north and south) and TopMetal2 (east and west), with
straps 5 um wide at a pitch of 100 um on each layer, and joins the slices
from TopMetal2. Neither TopMetal layer is free over the block, so the GPU's
grid cannot cross it. The GPU's grid joins the block at the ends of its
TopMetal2 straps on the L's outline: the west edge, the east edge of the
short leg, and the notch's west edge. The feed points are listed in
``signoff/mooreite_tc.power.toml``, which ``make power-sources`` writes
from the top's final DEF.

In run 98 there are 48 feed points of ``VDD`` and 50 of ``VSS``, which the
ECO keeps. The static drop at those points is listed below, at the typical
corner's power of the sign-off workload, from the ``ir`` check of ``make
signoff`` on runs 96 and 110, with the points as ideal supplies. The top's
figures include the power of the four slices, 69.9 mW each at the slice's
sign-off and 358.5 mW in all with the hub (358.1 mW before the ECO).

.. table:: Table 11. Static IR drop with the outline feed

   =======  =======  =======  ========================================
   Net      Slice    Top      Both levels, at most 3 % together
   =======  =======  =======  ========================================
   ``VDD``  0.153 %  1.243 %  1.396 %
   ``VSS``  0.163 %  1.222 %  1.385 %
   =======  =======  =======  ========================================

A TopMetal1 strap of each net in the 9.6 um channel between slices 0 and
1 joins the TopMetal2 straps over the top row to the rest of the grid.

The worst drop of the top lies at the supply pins of slice 2, at about
x = 1,849 um and y = 459 um, the middle of the longest straps, which run
3.7 mm between the west and east edges. The figures count from the feed
points, so whatever the GPU's own grid drops up to them comes on top and
belongs to the GPU's budget. In runs 96 and 110 every grid segment and cut
of both levels stayed within the technology LEF's DC current limits, the
worst at 52.2 % (the top's ``VSS`` Metal1 rail at x = 2,246 um, y = 1,236
um; 52.1 % in run 98).
