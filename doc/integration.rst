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
at most 5.1 ns (Floorplan and Budgets, Section 6). The block gates its own
clocks, and both clocks must run whenever a reset is released.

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

4.1 Rule
--------

The pins are placed by the order rules below, and the top's LEF abstract
gives their coordinates. Within a group the ports follow the order listed, and
each bus starts with bit 0 at the end where its edge's order starts. The
lengths assume a pin on every other track of two layers, and are estimates.

4.2 West edge
-------------

The west edge holds the request and return ports of the four pipes, between
the southwest corner of slice 0 (y = 2k - h) and the block's southwest corner.
Pipe 0 is at the north, and each pipe has its request port above its return
port. The order is listed below.

.. table:: Table 3. West edge, from the north

   =====  ====  ========  ======================================================  ====  ===========
   Order  Pipe  Group     Ports                                                   Pins  Length (um)
   =====  ====  ========  ======================================================  ====  ===========
   1      0     Request   ``req0_valid``, ``req0_ready``, ``req0_slot[2:0]``,     101   42
                          ``req0_u[47:0]``, ``req0_v[47:0]``
   2      0     Return    ``ret0_valid``, ``ret0_texel[255:0]``                   257   108
   3      1     Request   ``req1_*``, as pipe 0                                   101   42
   4      1     Return    ``ret1_*``, as pipe 0                                   257   108
   5      2     Request   ``req2_*``, as pipe 0                                   101   42
   6      2     Return    ``ret2_*``, as pipe 0                                   257   108
   7      3     Request   ``req3_*``, as pipe 0                                   101   42
   8      3     Return    ``ret3_*``, as pipe 0                                   257   108
   =====  ====  ========  ======================================================  ====  ===========

The pins are on Metal3 and Metal5 and take about 601 um of the edge.

4.3 Notch edges
---------------

The AXI4 read master's pins sit at the notch's inner corner, where the L2
abuts the block. The read data channel is on the notch's west edge, from the
corner northward, and the read address channel on the notch's south edge,
from the corner eastward within 20 um. The order is listed below.

.. table:: Table 4. Notch edges

   ============  ========================================================  ====  ===========  ===============
   Edge          Ports, from the corner                                    Pins  Length (um)  Layers
   ============  ========================================================  ====  ===========  ===============
   Notch west    ``m_axi_rvalid``, ``m_axi_rready``, ``m_axi_rid[4:0]``,   138   58           Metal3, Metal5
                 ``m_axi_rresp[1:0]``, ``m_axi_rlast``,
                 ``m_axi_rdata[127:0]``
   Notch south   ``m_axi_arvalid``, ``m_axi_arready``,                     59    14           Metal2, Metal4
                 ``m_axi_arid[4:0]``, ``m_axi_araddr[31:0]``,
                 ``m_axi_arlen[7:0]``, ``m_axi_arsize[2:0]``,
                 ``m_axi_arburst[1:0]``, ``m_axi_arcache[3:0]``,
                 ``m_axi_arprot[2:0]``
   ============  ========================================================  ====  ===========  ===============

The read address pins take every track on both layers to stay within 20 um of
the corner.

4.4 South edge
--------------

The south edge holds the remaining ports along the hub block, from x = 0 to
k. The clocks are at its east end, nearest the slices. The order is listed
below, from the west.

.. table:: Table 5. South edge, from the west

   =====  ===========  ============================================================  ====
   Order  Group        Ports                                                         Pins
   =====  ===========  ============================================================  ====
   1      AXI4-Lite    ``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``,                 98
                       ``s_axil_ar*``, ``s_axil_r*``, each channel as listed in
                       the interface specification, Table 6
   2      Test         ``scan_en``, ``test_mode``, ``scan_in[20:0]``,                44
                       ``scan_out[20:0]``
   3      Resets       ``cfg_rst_n``, ``rst_n``                                      2
   4      Clocks       ``cfg_clk``, ``clk``                                          2
   =====  ===========  ============================================================  ====

The pins are on Metal2 and Metal4.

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

The delays assume that every input is driven by ``sg13g2_buf_4`` and every
output drives 15 fF. A weaker driver or a larger load must be timed again
with the block's views. The AXI4 delay is the tightest, because the L2 abuts
the notch, so the L2's registers on these paths should sit at its edge. The return
ports have no ready. The filter unit takes one return in every cycle, and its
address unit sends a quad only when it has room for the result.

6 Hand-off views
================

The Makefile builds each view from the routed database. They are listed
below.

.. table:: Table 6. Hand-off views

   ============  ====================  =================================================
   View          Levels                Content
   ============  ====================  =================================================
   GDS           Top, slice            Layout. The top's GDS holds the four slices
   LEF           Top, slice            Outline, pins, and blockages on Metal1 to Metal5.
                                       The top's supply pins are on TopMetal2
   Liberty       Top, slice            Timing at slow (1.08 V, 125 C), typical (1.20 V,
                                       25 C) and fast (1.32 V, -40 C). The fast corner's
                                       SRAM models are characterized at -55 C
   Netlist       Top, slice            Verilog with the scan chains stitched
   SPEF          Top, slice            Parasitics at the three corners' RC
   SDC           Top                   Constraints for the functional and shift modes
   ============  ====================  =================================================

The slice's port budgets are in Floorplan and Budgets, Section 9. The block's
flat timing across both levels is reported by its sign-off run.

7 Scan
======

Every flip-flop is on one of 21 scan chains, and no chain mixes the two
clock domains. The chains are listed below.

.. table:: Table 7. Scan chains

   ==========================  ===========  ================================
   Chains                      Clock        Contents
   ==========================  ===========  ================================
   0 to 15                     ``clk``      Slice s on chains 4s to 4s + 3
   16 to 19                    ``clk``      Hub
   20                          ``cfg_clk``  Register file
   ==========================  ===========  ================================

The chains shift at 25 MHz, with both clocks at 40 ns and in phase. During
shift ``scan_en`` and ``test_mode`` are high, and ``rst_n`` and ``cfg_rst_n``
are held high, because ``test_mode`` connects the reset ports straight to the
flip-flops. The SRAMs are disabled while ``test_mode`` is high. The chain
lengths and order are those of the hand-off netlist. The block is timed in
two modes, functional and scan shift.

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
   line that the L2 answered with an error, and that line reads as zero
   texels. Clear ERROR by writing 1 to it, and invalidate to fetch the line
   again. STATUS.RULE reports a quad that broke the 5x5 rule and is cleared
   the same way. Both can lag the event by up to 8 ``cfg_clk`` cycles.
6. After a register reset alone, BASE0 to BASE7 are zero in the core too, so
   write them again before sending quads. After a core reset alone, the core
   reloads the programmed values itself, and only the quads in flight are
   lost.

Every BASE write and every invalidate stops all four request ports until the
accepted quads have returned and the L2 reads have completed, so they are best
made between draws. While the core is in reset (STATUS.CORE_RESET high), a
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

The static drop at those points is listed below, at the typical corner's
power of the sign-off workload (top run 38, sign-off ``ir`` with the
points as ideal supplies; slice run 44).

.. table:: Table 9. Static IR drop with the outline feed

   =======  =======  =======  ========================================
   Net      Slice    Top      Both levels, at most 3 % together
   =======  =======  =======  ========================================
   ``VDD``  0.176 %  1.304 %  1.480 %
   ``VSS``  0.161 %  1.207 %  1.368 %
   =======  =======  =======  ========================================

The worst drop of the top lies in slice 2, at the middle of the longest
straps, which run 3.8 mm between the west and east edges. The figures
count from the feed points, so whatever the GPU's own grid drops up to them
comes on top and belongs to the GPU's budget. Every grid segment and cut
stays within the technology LEF's DC current limits, the worst at 74.5 %
(``VDD`` Metal1 rail beside slice 3's hub edge).
