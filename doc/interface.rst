.. ============================================================================
.. interface.rst : ports, registers and outcomes of mooreite-tc
.. ============================================================================

=========================
mooreite-tc: Interface
=========================

1 Design
========

mooreite-tc is the texture cache of a four-pipe GPU. Each of four texture
address units sends quads on its request port and receives, in acceptance
order, the 16 bilinear texels of each quad on its return port. Texels are
fetched from the GPU L2 over a 128-bit AXI4 read master. Eight texture slots
are programmed over an AXI4-Lite slave on ``cfg_clk``. The internal structure
is described in the design specification.

2 Clocks and resets
===================

The block has two clocks and two resets, listed below.

.. table:: Table 1. Clocks and resets

   ===============  =========  ======================================================================
   Port             Dir        Description
   ===============  =========  ======================================================================
   ``clk``          in         Core clock, 155 MHz (6.4516 ns)
   ``cfg_clk``      in         Register clock, ``clk`` divided by two outside the block, rising
                               edges aligned with ``clk`` at the ports (12.9032 ns)
   ``rst_n``        in         Core reset, active low, asserted asynchronously, released through a
                               synchronizer on ``clk``. It is also ARESETn of the AXI4 master port
   ``cfg_rst_n``    in         Register reset, active low, asserted asynchronously, released through
                               a synchronizer on ``cfg_clk``
   ===============  =========  ======================================================================

The request, return and AXI4 ports are sampled and driven on the rising edge
of ``clk``. The AXI4-Lite ports are sampled and driven on the rising edge of
``cfg_clk``. The resets are asynchronous, ``scan_en`` and ``test_mode`` are
static in functional mode, and scan chain 20 shifts on ``cfg_clk``.

3 Quad request ports
====================

There are four request ports, ``req0_`` to ``req3_``. Each is a valid/ready
port on ``clk``. A quad is accepted on a rising edge of ``clk`` at which both
``valid`` and ``ready`` are high. ``ready`` is driven from a register and can
fall at any time. ``valid`` must stay high, with the payload stable, until the
quad is accepted.

.. table:: Table 2. Request port of pipe p

   ======================  ====  ===========================================================
   Port                    Dir   Description
   ======================  ====  ===========================================================
   ``req<p>_valid``        in    A quad is offered
   ``req<p>_ready``        out   The port accepts a quad on this edge
   ``req<p>_u[47:0]``      in    Top-left texel column of pixel i in bits 12i+11:12i
   ``req<p>_v[47:0]``      in    Top-left texel row of pixel i in bits 12i+11:12i
   ``req<p>_slot[2:0]``    in    Texture slot, selects ``BASE[slot]``
   ======================  ====  ===========================================================

``ready`` is low while ``rst_n`` is asserted, until the core has loaded the
register values after reset (Section 8.4), during a commit (Section 8.3), and
while the stamp window is full (Section 7.3).

4 Texel return ports
====================

There are four return ports, ``ret0_`` to ``ret3_``. A return has no ready.
The texture filter unit takes a return in every cycle, and its address unit
must send a quad only when it has room for the result.

.. table:: Table 3. Return port of pipe p

   =========================  ====  ========================================================
   Port                       Dir   Description
   =========================  ====  ========================================================
   ``ret<p>_valid``           out   One quad's texels are present, for exactly one cycle
   ``ret<p>_texel[255:0]``    out   Tap 4i+j of pixel i in bits 16(4i+j)+15:16(4i+j)
   =========================  ====  ========================================================

Returns on port p are in the acceptance order of port p. Every accepted quad
returns exactly once, unless ``rst_n`` is asserted before it returns (Section
8.4). ``ret<p>_texel`` is undefined while ``ret<p>_valid`` is low.

5 Texel addressing
==================

5.1 Taps and tiles
------------------

Tap j (0 to 3) of pixel i (0 to 3) is the texel at column
``x = (u_i + (j & 1)) mod 4096`` and row ``y = (v_i + (j >> 1)) mod 4096``.
Its tile is ``(x >> 2, y >> 2)`` and its position in the tile is
``4 (y & 3) + (x & 3)``.

The Morton code ``m`` of tile ``(tx, ty)`` is 20 bits wide, with bit k of
``tx`` in bit 2k and bit k of ``ty`` in bit 2k+1. The line of a tile in slot s
is held at byte address ``BASE[s] + 32 m`` of the L2, modulo 2^32. Texel
position q of the tile is the 16-bit little-endian value at byte offset
``2 q`` of the line.

5.2 The 5x5 rule and its outcome
--------------------------------

A well-formed quad has all 16 taps within a square of 5x5 texels, so its taps
lie in at most 2x2 tiles. Every quad is answered from the 2x2 tiles whose first
tile holds its smallest column and smallest row. The smallest column is
``u_min = (u_0 + min_i d_i) mod 4096``, where ``d_i`` is ``u_i - u_0`` taken
modulo 4096 as a signed 12-bit value (-2048 to 2047). The smallest row is found
from v in the same way. The window covers tiles ``tx0 = u_min >> 2`` and
``(tx0 + 1) mod 1024``, and ``ty0 = v_min >> 2`` and ``(ty0 + 1) mod 1024``.

A tap whose tile lies outside that window returns the texel value zero, and the
quad sets ``STATUS.RULE`` (Section 6). Every other tap returns the texel that
Section 5.1 gives. A well-formed quad never sets ``STATUS.RULE``. Because the
window's tiles differ in the low bit of both tile coordinates, the lines of
one quad never fall into one bank.

5.3 Texel value
---------------

A tap returns the texel held in the L2 at the address of Section 5.1, using
the values of ``BASE`` last committed before the quad was accepted (Section
8.3). If the L2 answered the read of a line with SLVERR or DECERR, every texel
of that line reads as zero until the line is fetched again, after its
eviction or a commit, and ``STATUS.ERROR`` is set.

The block keeps lines between quads. The L2 contents must not change while the
block may hold them, unless software invalidates (Section 8.3) after the
change. A bench must treat a texel as undefined only in that case.

6 Registers
===========

6.1 Register map
----------------

The AXI4-Lite slave decodes ``awaddr[7:2]`` and ``araddr[7:2]``. The registers
are listed below. Unused addresses read as zero, ignore writes and respond
OKAY.

.. table:: Table 4. Register map

   =======  ==============  ======  =====================================================
   Offset   Name            Access  Fields
   =======  ==============  ======  =====================================================
   0x00     CONTROL         W       bit 0 INVALIDATE: writing 1 with ``wstrb[0]`` set
                                    starts an invalidate commit. Reads as zero
   0x04     STATUS          R/W1C   bit 0 ERROR, bit 1 RULE, bit 2 CORE_RESET (read only)
   0x08     ERROR_ADDR      R       Byte address of the line of the first ERROR event
                                    (Section 6.2) since ERROR was last cleared
   0x0C     ID              R       0x4D54_4302
   0x20     BASE0           R/W     bits 31:5 base byte address of slot 0; bits 4:0 read
                                    as zero and ignore writes
   0x24     BASE1 to        R/W     as BASE0, slots 1 to 7
   to 0x3C  BASE7
   0x40     ATTR0           R/W     bits 3:0 ARCACHE of slot 0 (reset 0011), bits 6:4
                                    ARPROT of slot 0 (reset 000); bits 31:7 read as zero
                                    and ignore writes
   0x44     ATTR1 to        R/W     as ATTR0, slots 1 to 7
   to 0x5C  ATTR7
   =======  ==============  ======  =====================================================

Reset values are zero, apart from ID and ATTR0 to ATTR7, which reset to
0x0000_0003. Byte strobes apply to BASE and ATTR. A write to ATTR with
``wdata[1]`` clear stores bits 3:2 as zero, whatever was written there, so
that ATTR only holds the ARCACHE encodings that AXI4 defines for reads (0000,
0001, and every value with bit 1 set). A write to STATUS clears each of ERROR
and RULE whose bit is written as one with its byte strobe set. ``STATUS.CORE_RESET`` is high while the core domain is in reset or
has not yet loaded the register values after reset.

6.2 Status reporting
--------------------

The ERROR event is the handshake of the last beat of a line read of which
either beat carried SLVERR or DECERR, and ``ERROR_ADDR`` names the first such
line. Each ERROR event sets ``STATUS.ERROR``, and loads ``ERROR_ADDR`` if
ERROR was clear. ``STATUS.RULE`` is set when a quad has a tap outside its 2x2
window (Section 5.2). A quad that breaks the 5x5 rule with every tap inside
its window returns correct texels and may leave RULE clear. Both events are
seen on ``clk`` and reach the register side through a synchronizer, so a
status read can lag the event by up to 8 ``cfg_clk`` cycles. For RULE the lag
counts from the quad's return, and RULE may be set from its acceptance on.
``STATUS.CORE_RESET`` lags the core's state by the same bound. A reset of the
core domain does not clear the register side's STATUS. A register reset
clears STATUS and ``ERROR_ADDR``. An event during it, or within two ``clk``
cycles of its release, may not be reported.

7 Ordering and outcomes at shared resources
===========================================

7.1 Quads of one pipe
---------------------

Quads of one pipe return in acceptance order. The number of cycles between
acceptance and return depends on hits, misses and the other pipes, but never
changes the order or the texels.

7.2 Quads of several pipes
--------------------------

The four pipes are independent at the ports. Two pipes can ask for the same
line in the same cycle, or for lines of one set of one bank, and each gets the
texels of Section 5.3. Which pipe's lookup is served first is not visible at
the ports, apart from latency. The block fetches a line at most once while it
is held, whatever the number of pipes that miss on it.

7.3 Stamp window
----------------

Each accepted quad gets an acceptance stamp, a 10-bit count of the cycles in
which at least one quad was accepted. All ``req<p>_ready`` fall within three
cycles once the newest stamp is 496 or more ahead of a quad that has not
returned, unless that quad returns within them, and the newest stamp is never
more than 498 ahead of the oldest quad that has not returned. A workload
whose slowest quad returns within 400 accepting cycles never sees this limit.

7.4 Latency and throughput
--------------------------

A quad whose lines all hit, with no other pipe using its banks, returns within
15 cycles of acceptance when it has one line, plus one cycle for each further
lookup. The planned latency is 13 cycles for a one-line quad. Latency is
counted from the rising edge at which the quad is accepted to the rising edge
at which ``ret<p>_valid`` is sampled high.

At ``TAP_LANES`` = 16 each line takes one lookup, so a quad takes one slice
cycle per line. Four pipes that each send quads of two lines, all hits, with
no two pipes in one bank in one cycle, return two quads per cycle in all. At
fewer lanes a line takes one lookup for each ``TAP_LANES`` distinct texel
positions that it needs.

Pipes whose lookups meet in a bank lose cycles to arbitration. The design
specification, Section 4.3, gives the throughput that two pipes alternating
between the same two banks must reach.

A quad that is the oldest of its pipe and waits only for the fill of one
line returns within 50 cycles of the handshake of that line's beat with
``m_axi_rlast``, at every lane count, even while the other pipes send hits
to the same bank in every cycle.

7.5 Line placement and replacement
----------------------------------

Line m of slot s lives in bank ``m[1:0]``, set ``m[7:2]``, which has four
ways. A line is fetched when a lookup misses and a way can be allocated. The
way is chosen round-robin: each set has a pointer, which ``rst_n`` sets to way
0 and a commit leaves unchanged. The victim is the first way at or after the
pointer that is neither waiting for a fill nor pinned by the oldest quad of
some pipe, and the pointer then moves to the way after the victim. In a quiet
block, where each quad returns before the next is sent, a set therefore
replaces its lines in the order in which they were fetched, and the fifth
distinct line of a set evicts the first.

The oldest quad of a pipe pins each line that it looks up while it is the
oldest, from that lookup until the quad returns. A lookup sent before the
quad became the oldest pins nothing, and the line is pinned when the quad
replays. Once a lookup of the oldest quad of a pipe has
found no way that it may allocate in a bank (every way of its set that no
other pipe's oldest quad pins is waiting for a fill, or eight reads of the
bank are outstanding), no line of that bank is fetched for a quad that is not
the oldest of its pipe until the oldest quad's line has been allocated a way,
or that quad has returned.

A line is read from the L2 at most once while it is held or being fetched.
A lookup that finds its line missing fetches it again only after it has been
evicted, or invalidated by a commit.

8 Commits, resets and their outcomes
====================================

8.1 Committed values
--------------------

The core works from committed copies of BASE0 to BASE7 and ATTR0 to ATTR7. A
value written to a BASE or ATTR register takes effect only through a commit.

8.2 Write responses
-------------------

A write to a BASE or ATTR register, or a write of one to CONTROL.INVALIDATE,
starts a commit. Its write response (``s_axil_bvalid``) is held until the commit has
completed. No other write is accepted until then, while reads are answered as
usual. Once the response is given, every quad accepted afterwards uses the new
values, and no line held before the commit is used again. While the core
domain is in reset the response is given within 24 ``cfg_clk`` cycles of the
later of the write and the assertion of ``rst_n``, since the core loads the
values when it leaves reset.

8.3 Commit
----------

A commit write stops all ``req<p>_ready`` within 10 ``cfg_clk`` cycles of its
handshake, or of the end of a register reset's commit that is still running.
Every quad already accepted returns with the values committed before it. When
every quad has returned and every L2 read has completed, the core copies BASE0
to BASE7 and ATTR0 to ATTR7, marks every line invalid, and raises
``req<p>_ready`` again. Software that changes texture data in the L2 must
invalidate before it sends quads that read the new data.

8.4 Core reset alone
--------------------

Asserting ``rst_n`` clears every window, pipeline, miss queue and line. Quads
in flight are lost and are not returned. The AXI4 master drops ARVALID and
RREADY at once and leaves any read in flight unanswered, as ARESETn requires,
so the L2 must be reset with it. The register side keeps its values and goes
on answering AXI4-Lite transfers. When ``rst_n`` is released, the core loads
the current register values (as in a commit) before any ``req<p>_ready``
rises. The first quad accepted after a core reset uses the values that the
register side held when it was loaded.

8.5 Register reset alone
------------------------

Asserting ``cfg_rst_n`` makes every AXI4-Lite ready and valid output low while
it is asserted. The core stops loading values from the register side at once
and goes on with its committed copies, so quads in flight return normal
texels. The register values return to their reset values. When ``cfg_rst_n``
is released the register side starts a commit of the reset values, and quads
accepted after that commit has completed use them. A write taken before that
commit has completed is carried out, and answered, only after it.

8.6 Both resets
---------------

With both resets asserted, the block is idle. They may be released in either
order. ``req<p>_ready`` rises only once both are released and the load of
Section 8.4 has completed.

9 AXI4 read master
==================

9.1 Ports
---------

The master reads one line per request. Its ports are listed below.

.. table:: Table 5. AXI4 read master

   =========================  ====  ====================================================
   Port                       Dir   Description
   =========================  ====  ====================================================
   ``m_axi_arvalid``          out   Read request
   ``m_axi_arready``          in
   ``m_axi_araddr[31:0]``     out   ``BASE[slot] + 32 m``, always 32-byte aligned
   ``m_axi_arid[4:0]``        out   {bank, miss queue entry}
   ``m_axi_arlen[7:0]``       out   1 (two beats)
   ``m_axi_arsize[2:0]``      out   4 (16 bytes)
   ``m_axi_arburst[1:0]``     out   1 (INCR)
   ``m_axi_arcache[3:0]``     out   Committed ``ATTR[slot]`` bits 3:0
   ``m_axi_arprot[2:0]``      out   Committed ``ATTR[slot]`` bits 6:4
   ``m_axi_rvalid``           in
   ``m_axi_rready``           out
   ``m_axi_rdata[127:0]``     in    Beat 0 holds tile rows 0 and 1, beat 1 rows 2 and 3
   ``m_axi_rid[4:0]``         in
   ``m_axi_rresp[1:0]``       in    SLVERR or DECERR on either beat makes the line zero
   ``m_axi_rlast``            in    High on the second beat
   =========================  ====  ====================================================

9.2 Rules
---------

At most 32 reads are outstanding, eight for each bank, each with its own ID.
The L2 may return beats of different IDs interleaved and in any order, and
may hold ``rvalid`` off for any time. ``m_axi_rready`` can be low for some
cycles while a bank is busy. ARVALID, once raised, stays high with a stable
request until ARREADY, unless ``rst_n`` is asserted. A beat with an ID that
has no read outstanding is ignored.

Every read carries the committed ARCACHE and ARPROT of its line's slot. A
commit waits until every read has completed, so no read is in flight while
the committed values change, and reads of quads accepted before a commit
carry the values committed before it.

10 AXI4-Lite slave
==================

The slave is on ``cfg_clk``. It accepts one write (address and data, which
may arrive in either order or together) or one read at a time, and answers
OKAY to every transfer. Its ports are listed below.

.. table:: Table 6. AXI4-Lite slave

   =========================  ====  ======================================
   Port                       Dir   Description
   =========================  ====  ======================================
   ``s_axil_awvalid``         in
   ``s_axil_awready``         out
   ``s_axil_awaddr[7:0]``     in
   ``s_axil_wvalid``          in
   ``s_axil_wready``          out
   ``s_axil_wdata[31:0]``     in
   ``s_axil_wstrb[3:0]``      in
   ``s_axil_bvalid``          out
   ``s_axil_bready``          in
   ``s_axil_bresp[1:0]``      out   Always OKAY
   ``s_axil_arvalid``         in
   ``s_axil_arready``         out
   ``s_axil_araddr[7:0]``     in
   ``s_axil_rvalid``          out
   ``s_axil_rready``          in
   ``s_axil_rdata[31:0]``     out
   ``s_axil_rresp[1:0]``      out   Always OKAY
   =========================  ====  ======================================

11 Test ports
=============

The test ports are listed below. In functional mode ``scan_en`` and
``test_mode`` are low.

.. table:: Table 7. Test ports

   =======================  ====  ==============================================================
   Port                     Dir   Description
   =======================  ====  ==============================================================
   ``scan_en``              in    Shift enable for every scan chain
   ``test_mode``            in    Bypasses the reset synchronizers and disables the SRAMs
   ``scan_in[20:0]``        in    Chain inputs: 0 to 15 the slices (four each, slice s on 4s to
                                  4s+3), 16 to 19 the hub on ``clk``, 20 the hub on ``cfg_clk``
   ``scan_out[20:0]``       out   Chain outputs, in the same order
   =======================  ====  ==============================================================

In scan shift both clocks run at 25 MHz, in phase. With ``test_mode`` high
and ``scan_en`` low the block works as in functional mode, except that the
SRAMs are disabled, so no quad may be sent, and each reset acts and ends at
its port without a synchronizer. The register side answers AXI4-Lite
transfers as usual.

12 Changes in release 1.1
=========================

Release 1.1 gives each texture slot its own AXI4 read attributes. The
changes from release 1.0 are listed below. Ports, their timing in cycles and
every other outcome are as in release 1.0.

.. table:: Table 8. Changes in release 1.1

   ========================================  ==========================  ===============================
   Item                                      Release 1.0                 Release 1.1
   ========================================  ==========================  ===============================
   ID (0x0C)                                 0x4D54_4301                 0x4D54_4302
   0x40 to 0x5C                              Read as zero, ignore        ATTR0 to ATTR7 (Section 6.1)
                                             writes
   Writes that start a commit (8.2)          BASE, CONTROL.INVALIDATE    BASE, ATTR, CONTROL.INVALIDATE
   ``m_axi_arcache[3:0]``                    0011                        Committed ``ATTR[slot]`` 3:0
   ``m_axi_arprot[2:0]``                     000                         Committed ``ATTR[slot]`` 6:4
   ``s_axil_wdata[4:2]``                     Not read                    ATTR bits 4:2
   ========================================  ==========================  ===============================

With every ATTR at its reset value, a release 1.1 block reads from the L2
exactly as release 1.0 does.
