.. ============================================================================
.. plan.rst : mooreite-tc design specification
.. ============================================================================

===================================
mooreite-tc: Design Specification
===================================

1 Design
========

mooreite-tc is the texture cache of a four-pipe automotive cockpit GPU, built
in IHP SG13G2 for a 155 MHz core clock. Four texture address units each send
one quad per cycle and get back each quad's 16 bilinear texels in order. The
cache holds four banks of 64 sets by 4 ways of 4x4-texel lines. Misses are
fetched from the GPU L2 over a 128-bit AXI4 read master, and eight texture
slots are programmed over AXI4-Lite. The block is four copies of one hardened
slice, ``tc_slice`` (instances ``u_slice0`` to ``u_slice3``), around a hub
at the top level, ``mooreite_tc``. What is seen at the ports is given in the
interface specification. This document gives the structure behind it.

The sizing parameter ``TAP_LANES`` (4 to 16) is set in ``tc_pkg`` and never
overridden at an instance. It is the number of texels that one lookup
returns.

2 Units
=======

Each slice holds the home of one pipe (splitter, replay buffer, merge) and
one bank. Pipe p's home is slice p, and bank b is slice b. The hub holds the
port stage, the request and return networks, the fill path, the AXI4 master,
the register file and the reset synchronizers.

Every slice port is driven by a register or drives one, and each hub path
from a slice register to a slice register takes one cycle. The slice's port
budgets are therefore the same in all four placements.

.. table:: Table 1. Units and files

   ======================  =====  =====================  ==============================================
   Unit                    Level  Module                 Function
   ======================  =====  =====================  ==============================================
   Package                 both   ``tc_pkg``             ``TAP_LANES``, widths, message types
   Slice                   slice  ``tc_slice``           Home and bank
   Home                    slice  ``tc_home``            Input skid, window, splitter, replay, merge
   Splitter                slice  ``tc_splitter``        Lines and taps of a quad, lookups
   Merge                   slice  ``tc_merge``           Texel placement and retirement
   Bank                    slice  ``tc_bank``            Tag pipeline, state, pins, miss queue, fills
   Port stage              hub    ``tc_port_stage``      Tile window, skid buffer and return register
                                                         of one pipe
   Request network         hub    ``tc_req_network``     Oldest-first arbiter for each bank
   Return network          hub    ``tc_ret_network``     4x4 Benes network of 2x2 permuters, set
                                                         from registers
   Fill path               hub    ``tc_fill_path``       AXI4 beats to banks, fill notices to homes
   AXI4 master             hub    ``tc_axi_master``      Round-robin over miss queues, AR and R
   Registers               hub    ``tc_regs``            AXI4-Lite slave, register file (``cfg_clk``)
   Commit control          hub    ``tc_commit``          Drain, copy, invalidate, load after reset
   Wrappers                both   ``tc_sram_256x64``,    SRAM, clock gate and synchronizer cells
                                  ``tc_sram_64x64``,
                                  ``tc_clock_gate``,
                                  ``tc_sync``,
                                  ``tc_reset_sync``
   ======================  =====  =====================  ==============================================

The table names the planned modules. A unit may be split into further
modules, one per file.

3 Slice ports and hub messages
==============================

3.1 Message formats
-------------------

Every bit of a message crosses the hub strip, so messages carry no field that
the receiver can derive. ``L`` is ``TAP_LANES`` and ``P`` is the width of the
position field, ``4 L`` when ``L`` is below 16 and 1 (tied to zero) at 16.

A line is named by ``{slot[2:0], m[19:2]}`` (21 bits). The bank number is
``m[1:0]`` and is carried only as the request network's routing field.

.. table:: Table 2. Hub messages, one slice

   ===============  ================  ==========================================  ==========  =======
   Message          From, to          Fields                                      Bits (16)   Bits (4)
   ===============  ================  ==========================================  ==========  =======
   Quad             hub, home         valid, stamp[10], slot[3], low[16],         66          66
                                      column_tile[10], row_tile[10],
                                      column_offset[8], row_offset[8]
   Home ready       home, hub         ready                                       1           1
   Result           home, hub         valid, texel[256]                           257         257
   Head             home, hub         valid, stamp[10]                            11          11
   Lookup           home, hub         valid, bank[2], line[21], stamp[10],        36          51
                                      head, pos[P]
   Grant            hub, home         grant                                       1           1
   Release          home, hub         release                                     1           1
   Response         hub, home         valid, status[2], entry[3], texel[16 L]     262         70
   Fill notices     hub, home         valid[4], entry[4 x 3]                      16          16
   Bank lookup      hub, bank         valid, line[21], head, home[2], pos[P]      26          41
   Hold             bank, hub         hold                                        1           1
   Releases         hub, bank         release[4]                                  4           4
   Bank response    bank, hub         valid, status[2], entry[3], texel[16 L]     262         70
   Fill notice      bank, hub         valid, entry[3]                             4           4
   Miss             bank, hub         valid, line[21], entry[3]                   25          25
   Miss taken       hub, bank         ack                                         1           1
   Fill beat        hub, bank         valid, entry[3], beat, data[128]            133         133
   Fill ready       bank, hub         ready                                       1           1
   Flush            hub, bank         flush                                       1           1
   Idle             slice, hub        idle                                        1           1
   Rule             slice, hub        rule                                        1           1
   ===============  ================  ==========================================  ==========  =======

Clock, reset and the test ports (``scan_en``, ``test_mode``, ``scan_in[3:0]``,
``scan_out[3:0]``) come in addition.

The quad crosses in compact tile form (Section 4.1), which the port stage
makes from u and v. The bank response names no home, because the hub sets
the return network from its own copy of the grants (Section 6.4).

3.2 Slice ports
---------------

The slice's ports carry the messages of Table 2 under the names below. All
are synchronous to ``clk``.

.. table:: Table 3. ``tc_slice`` ports

   ========================================  ====  ================================================
   Port                                      Dir   Message
   ========================================  ====  ================================================
   ``clk``, ``rst_n``                        in    Core clock and the hub's synchronized core reset
   ``scan_en``, ``test_mode``                in    Test controls
   ``scan_in[3:0]``                          in    Chain inputs
   ``scan_out[3:0]``                         out   Chain outputs
   ``quad_valid``                            in    Quad
   ``quad_stamp[9:0]``
   ``quad_slot[2:0]``
   ``quad_low[15:0]``
   ``quad_column_tile[9:0]``,
   ``quad_row_tile[9:0]``
   ``quad_column_offset[7:0]``,
   ``quad_row_offset[7:0]``
   ``quad_ready``                            out   Home ready
   ``result_valid``                          out   Result
   ``result_texel[255:0]``
   ``head_valid``                            out   Head
   ``head_stamp[9:0]``
   ``lookup_valid``                          out   Lookup
   ``lookup_bank[1:0]``
   ``lookup_line[20:0]``
   ``lookup_stamp[9:0]``
   ``lookup_head``
   ``lookup_pos[P-1:0]``
   ``lookup_grant``                          in    Grant
   ``release_head``                          out   Release
   ``resp_valid``                            in    Response
   ``resp_status[1:0]``
   ``resp_entry[2:0]``
   ``resp_texel[16L-1:0]``
   ``notice_valid[3:0]``                     in    Fill notices, bank b in bit b
   ``notice_entry[11:0]``                          nk b in bits 3b+2:3b
   ``bank_valid``                            in    Bank lookup
   ``bank_line[20:0]``
   ``bank_head``
   ``bank_home[1:0]``
   ``bank_pos[P-1:0]``
   ``bank_hold``                             out   Hold
   ``bank_release[3:0]``                     in    Releases, home p in bit p
   ``bank_resp_valid``                       out   Bank response
   ``bank_resp_status[1:0]``
   ``bank_resp_entry[2:0]``
   ``bank_resp_texel[16L-1:0]``
   ``bank_notice_valid``                     out   Fill notice
   ``bank_notice_entry[2:0]``
   ``miss_valid``                            out   Miss
   ``miss_line[20:0]``
   ``miss_entry[2:0]``
   ``miss_ack``                              in    Miss taken
   ``fill_valid``                            in    Fill beat
   ``fill_entry[2:0]``
   ``fill_beat``
   ``fill_data[127:0]``
   ``fill_ready``                            out   Fill ready
   ``flush``                                 in    Flush
   ``idle``                                  out   Idle
   ``rule``                                  out   Rule
   ========================================  ====  ================================================

Every output is driven by a register, and each input is captured by a
register.

3.3 Timing of each message
--------------------------

- Quad and home ready. The hub's port stage offers a quad on ``quad_*``
  from a register. The quad moves at an edge at which ``quad_valid`` and
  ``quad_ready`` are both high. ``quad_ready`` is a register, and the home
  holds two entries behind it: an input register, which takes ``quad_*``
  with no logic in front whenever ``quad_ready`` is high, and one stored
  entry for the older quad. ``quad_ready`` is computed as if every edge at
  which it was high took a quad. It stays high only if the stored entry is
  empty after the edge, and it rises again unless both entries are held.
- Lookup and grant. The hub's request network takes the four homes'
  ``lookup_*`` registers, picks at most one per bank in the same cycle and
  drives the winner onto that bank's ``bank_*`` inputs and ``lookup_grant``
  high to the winning home. A lookup presented in cycle t is granted or lost
  in cycle t. The home sees ``lookup_grant`` at the edge that ends cycle t.
  At that edge it also reaches the ``lookup_valid`` register through one
  gate, which withholds the next lookup after a loss (Section 4.3).
- A bank with ``bank_hold`` high at the start of cycle t gets no lookup in
  cycle t.
- Bank response. A lookup that reaches the bank's input register at edge e
  leaves on ``bank_resp_*`` at edge e+5, and reaches the home's ``resp_*`` at
  the same edge through the return network (one hub cycle), to be captured at
  edge e+6. The network's settings for that cycle are loaded at edge e+5 from
  the hub's own copy of the grant (Section 6.4).
- Fill notice. A line that becomes valid is announced on
  ``bank_notice_*`` at the same edge as a response of a lookup that passes the
  compare stage in the cycle in which the line's state changes. The hub
  broadcasts it to each home's ``notice_*`` in one hub cycle. A home
  therefore never receives a response that says a line is pending after that
  line's notice.
- Release. ``release_head`` is high for one cycle when the head retires. The
  hub forwards it to ``bank_release[p]`` of each bank in one hub cycle.
- Miss and fill. ``miss_*`` holds a request until ``miss_ack``. A fill beat
  is offered on ``fill_*`` while ``fill_ready`` is high and is taken at the
  edge at which ``fill_valid`` is high.

3.4 Hub rules at the slice ports
--------------------------------

The hub keeps the following rules at each slice, and the slice relies on
them.

- The hub takes a miss request only if no read of that bank and entry is
  outstanding in the hub. ``miss_ack`` is a one-cycle pulse in the cycle after
  the take. The request stays outstanding until the hub has sent its last fill
  beat, and the bank does not offer that entry again before then.
- The four banks share one fill register. ``fill_valid`` of bank b rises in
  cycle t only if the bank's ``fill_ready`` was high and ``fill_valid`` was low
  in cycle t-1, so one beat buffer in the bank is enough.
- Every beat of a line whose read ended in SLVERR or DECERR on either beat is
  sent as zeros. If only the last beat failed, beat 0 is sent again as zeros
  before beat 1, and the bank rewrites rows 0 and 1.
- ``flush`` is a one-cycle pulse, given only after every slice's ``idle`` has
  been high for four cycles with no quad in the port stages and no read
  outstanding. A slice's ``idle`` falls within two cycles of taking a quad.
- ``head_stamp`` may lag, but it is never newer than the stamp of the oldest
  unretired quad of that home once that quad is in the window. A quad taken
  into an empty home shows on ``head_valid`` one cycle after the take. The
  stamp window stays sound, because such a quad is only a few stamps behind
  the newest.
- Each cycle with ``rule`` high is one event for ``STATUS.RULE``.
- An R beat is used only if its ID has had its AR handshake and its last beat
  has not yet been taken at the port. Any other beat is dropped.

3.5 Response status
-------------------

.. table:: Table 4. Response status

   ======  =========  =============================================================
   Code    Name       Meaning
   ======  =========  =============================================================
   0       HIT        The line is valid; ``texel`` holds the requested lanes
   1       PENDING    The line's fill is outstanding in miss queue entry ``entry``
                      (allocated now or earlier)
   2       NOFILL     Miss with no fill outstanding: the lookup was refused, or a
                      younger quad found no way to allocate
   3       (unused)
   ======  =========  =============================================================

3.6 Lanes and positions
-----------------------

At ``TAP_LANES`` = 16 a lookup reads the whole line and lane k of the
response holds texel position k. Below 16, the lookup's ``pos`` field holds
the texel positions of its lanes, lane k in bits 4k+3:4k, and lane k of the
response holds the texel at position ``pos[k]``. A line whose taps need more
distinct positions than ``L`` is sent as several lookups.

4 Home
======

4.1 Window
----------

The home keeps a window of 64 quads in acceptance order, in two
``tc_sram_64x64`` macros. Entry e holds the quad in tile form (81 bits, Table
4a) and is written when the quad enters the home. The oldest entry that has
not retired is the head. Window pointers and per-entry state are flip-flops.
The head and tail pointers each keep their successor in a register of their
own, so that retirement and the window write, which are decided late in the
cycle, only choose between registers.

The port stage finds the window of each quad (Section 6.1) and sends it in
compact form, whose fields are listed below. Pixel i's offsets are in bits
2i+1:2i of ``column_offset`` and ``row_offset``.

.. table:: Table 4b. Compact tile form of a quad, as it crosses the hub

   ========================  ====  =====================================================
   Field                     Bits  Content
   ========================  ====  =====================================================
   ``stamp``                 10    Acceptance stamp
   ``slot``                  3     Texture slot
   ``low``                   16    Bits 1:0 of u (bits 4i+1:4i) and v (bits 4i+3:4i+2)
                                   of pixel i
   ``column_tile``           10    tx0, the first tile column of the window
   ``row_tile``              10    ty0, the first tile row of the window
   ``column_offset``         8     Offset code of pixel i's tile column from tx0
   ``row_offset``            8     Offset code of pixel i's tile row from ty0
   ========================  ====  =====================================================

An offset code is the tile offset modulo 4, with every tile that is neither
in the window nor one before it coded as 2. The codes are listed below.

.. table:: Table 4c. Tile offset codes

   ====  ============================================================
   Code  Pixel's tile
   ====  ============================================================
   0     The first tile of the window
   1     The second tile of the window
   2     Any other tile
   3     The tile before the first
   ====  ============================================================

Code 3 arises only for a quad that breaks the 5x5 rule by nearly the whole
texture (a pixel 4,089 or more texels after the smallest, modulo 4096). The
pixel's tap plus one then wraps into the first tile, and it must be answered
from there. A code saturated at 2 would lose that tap.

The home expands the compact form into the tile form of Table 4a from its
input register, with a few gates, and the input skid's stored entry holds
the tile form. Tap 2i+o of an axis is pixel i's coordinate plus o (o = 0 or
1). It lies in the tile offset_i + c, modulo 4, where c is 1 when o is 1 and
pixel i's low two bits along that axis are both 1, and 0 otherwise. The tap
is in the first tile when that sum is 0 and in the second when it is 1.

.. table:: Table 4a. Tile form of a quad

   ========================  ====  =====================================================
   Field                     Bits  Content
   ========================  ====  =====================================================
   ``stamp``                 10    Acceptance stamp
   ``slot``                  3     Texture slot
   ``low``                   16    Bits 1:0 of u (bits 4i+1:4i) and v (bits 4i+3:4i+2)
                                   of pixel i
   ``row_second``            8     Tap row 2i+o lies in the second tile row of the window
   ``row_first``             8     Tap row 2i+o lies in the first tile row
   ``column_second``         8     Tap column 2i+o lies in the second tile column
   ``column_first``          8     Tap column 2i+o lies in the first tile column
   ``row_tile``              10    ty0, the first tile row of the window
   ``column_tile``           10    tx0, the first tile column of the window
   ========================  ====  =====================================================

4.2 Splitter
------------

The splitter takes the quad's window of 2x2 tiles (interface specification
Section 5.2) from its tile form, and finds the tile and position of every
tap and the taps of each line. Lines with no tap are skipped. Lines are
issued in the order (tx0, ty0), (tx0+1, ty0), (tx0, ty0+1), (tx0+1, ty0+1).
The splitter issues one lookup per cycle. Below 16 lanes a lookup takes the
next ``TAP_LANES`` wanted positions of its line in ascending order, and
unused lanes carry position 0. A quad with a tap outside its window pulses
``rule`` each time it passes the splitter, and a quad with no tap in its
window retires with zero texels and no lookup.

The splitter takes the next quad in the cycle of the current quad's last
lookup, so that quads follow each other without a gap. Below 16 lanes it
must know a cycle ahead that a lookup is the last. For a later lookup it
knows this from the positions that the previous lookup left, and for a
quad's first lookup from the tile form as it is loaded: a quad whose 16
taps lie in one tile, at no more than ``TAP_LANES`` positions, takes one
lookup. There, a quad that breaks the 5x5 rule can leave one idle cycle
after its last lookup.

The splitter loads a quad from the replay read, from the skid's stored entry
or from the input register, in that order of preference. The first two hold
the tile form already. The input register's quad is expanded into tile form
in the cycle in which it is loaded, and it is chosen last because its tile
form arrives last. The valid bits that choose the source have copies that steer
only the data, so that the control logic does not wait for the buffers of a
quad-wide select.

The splitter holds the tap columns and rows. It forms the taps of
each line in the next cycle, while it chooses the line, and adds one to the
first tile when the line lies in the second tile of the window.

4.3 Issue and lost grants
-------------------------

Lookups leave the home in window order. The home learns whether a lookup
was granted at the edge that ends the cycle in which it was presented, when
the next lookup is already in the lookup register. A loss loads that next
lookup, the shadow, with ``lookup_valid`` low, so that the shadow never takes
a bank. The home then sends the lost lookup again, followed by the shadow,
and lookups complete in order.

A lost grant costs its home two and three cycles in turn, because every
second loss reloads the lost lookup one cycle late. A fixed penalty would
keep the loser in phase with a winner whose banks repeat with the same
period. Take two homes, a and b, whose one-line hits alternate between banks
0 and 1 in step. With a fixed two-cycle resend they would ask for the same
bank in each cycle, so one bank would stand idle and at most 1,000 quads per
1,000 cycles would return. A shadow that competed could also take a grant
from the winner and push it back by the same amount. Table 5 follows a and b
through a three-cycle loss.

.. table:: Table 5. Two homes in step after a three-cycle loss

   =====  ==========================  ==========================
   Cycle  Home a                      Home b
   =====  ==========================  ==========================
   t      a0, bank 0, lost            b0, bank 0, granted
   t+1    a1 withheld                 b1, bank 1, granted
   t+2    none                        b2, bank 0, granted
   t+3    a0, bank 0, granted         b3, bank 1, granted
   t+4    a1, bank 1, granted         b4, bank 0, granted
   =====  ==========================  ==========================

From t+3 the homes ask for different banks in each cycle and do not meet
again. A two-cycle loss leaves them in step, but it makes the loser's next
loss a three-cycle one, so at most three losses (seven issue cycles) pass
before the homes fall out of step. Homes that take three banks in turn fall
out of step at a two-cycle loss in the same way. With oldest-first
arbitration, two pipes that each offer a one-line hit in each cycle,
alternating between the same two banks, must therefore return at least
1,800 quads per 1,000 cycles in all, whatever the offset between them. The
bound without conflicts is 2,000.

4.4 Retirement and parking
--------------------------

A quad whose lookups all return HIT, and whose older quads have all retired,
retires with those texels through the merge. Any other quad parks. It keeps
its entry and its stamp, and is replayed later. Once a quad has parked,
every quad behind it in the window parks too until the head retires.

The head flag is set on a lookup whose quad is the head when it is issued.

4.5 Replay
----------

When the head has parked, the home waits until every issued lookup has
returned. It then waits only for the fill notices of the PENDING responses
that the quad received as head. A notice that arrives in the same cycle as
the response, or after it, counts. A NOFILL received as head makes it replay
at once, and a missing line that was looked up before the quad became head
does not hold the replay. Waiting for a notice of a response received before
the quad became head can deadlock, because that notice may already have
passed (protocol models, message model). It then replays from the head, in window order, with
the head flag on the head's lookups. Younger quads replay behind the head as
ordinary lookups. New quads are appended at the end of the window and are
issued when the replay reaches them.

Replays and new quads share the window SRAMs' single port. While replay reads
run, no quad leaves the skid buffer, so ``quad_ready`` falls once the skid
holds two quads. Replay reads reach two quads every three cycles.

4.6 Merge
---------

The merge places each response's lanes into the quad's 256-bit result, in
tap order, and sends the quad to ``result_*`` when it retires. Taps outside
the window are zero. On retirement of the head the home pulses
``release_head``.

5 Bank
======

5.1 Pipeline
------------

A granted lookup is never stalled. It passes these stages, one cycle each.

.. table:: Table 6. Bank pipeline

   =======  ===================================================================
   Stage    Step
   =======  ===================================================================
   B0       Input register; drives the tag SRAM's address
   B1       Tag SRAM read; valid bits, victim pointer, the homes that pin the
            set and the miss entry compare read from flip-flops into B2
   B2       Tags captured at the SRAM pins; compare with the valid, pending and
            pin state and the allocations in flight; decide HIT, PENDING,
            NOFILL, allocation and pin; drive the data SRAMs' address
   B3       Data SRAM read (four SRAMs, one tile row each)
   B4       Data captured at the SRAM pins
   B5       Lane select into the response register
   =======  ===================================================================

5.2 State
---------

For each of 64 sets and 4 ways the bank keeps valid and pending bits and a
two-bit round-robin victim pointer per set, in flip-flops. Tags are 15 bits,
``{slot, m[19:8]}``, in a ``tc_sram_64x64`` (16 bits per way). Each bank keeps
a pin register (valid, set, way) for each home, and a miss queue of 8
entries.

5.3 Lookup outcome
------------------

At B2 the bank compares the lookup's tag with the four ways of its set.

- Hit on a valid way: HIT. A head lookup pins the way for its home.
- Hit on a pending way: PENDING with that way's miss entry. A head lookup
  pins the way.
- Miss: a victim is a way that is neither pending nor pinned by any home,
  chosen from the set's round-robin pointer. A head lookup allocates when a
  victim exists and the miss queue has a free entry, and pins the way;
  otherwise it is refused (NOFILL) and its home is marked refused in this
  bank. A younger lookup allocates only when a victim exists, the miss queue
  has a free entry and no home is marked refused in this bank; otherwise
  NOFILL. An allocation marks the way pending and not valid, queues the miss,
  and answers PENDING.
- A home's refused mark is cleared when a head lookup of that home is not
  refused in this bank, or on that home's release.

A release from home p clears pin p.

Only heads pin. Pinning the hit lines of every parked quad can deadlock two
homes: each home's younger parked quads pin the ways of a set that the other
home's head needs, and each head then waits for the other home's younger quads
to retire, which can only happen after that head. Pins are therefore kept for
the quad that must finish next. A younger parked quad's hit line can be
evicted before it replays, which costs one more L2 read and never a wrong
texel.

5.4 Tag writes, fills and empty cycles
--------------------------------------

An allocation writes the new tag into the tag SRAM. A fill beat writes two of
the four data SRAMs (beat 0 rows 0 and 1, beat 1 rows 2 and 3) at
``{set, way}``. Both need a cycle in which no lookup uses that SRAM. The bank
raises ``bank_hold`` to get an empty slot, and uses the slot for a tag write
when it passes B0 and for a fill beat when it passes B2. When the second beat
of a line has been written, the way becomes valid and not pending, the miss
entry is freed, and the fill notice is sent.

A waiting fill beat raises ``bank_hold`` at once, whatever lookups wait, so
a line is written within a few cycles of its last beat even while every
home sends the bank a lookup in each cycle. The bound on the return of a
head that waits for that line is given in the interface specification,
Section 7.4. It adds up as follows, at the slow end: 32 cycles from the
last beat's handshake to ``ret<p>_valid`` for a head of one lookup with no
other line of the bank in flight, one cycle for each further lookup of the
head (up to six at 4 lanes), up to seven for two beats of other lines that
the bank took before it, and three for a lookup of the head lost to the
hold of a younger line's beat, 48 cycles in all.

Because the tag SRAM has one port, a lookup can read a set before an
allocation in that set is written. The bank keeps every allocation whose tag
write has not yet reached the lookups at B2 in an allocation bypass, and B2
compares against it as well as against the SRAM's tags, so that one line
never gets two ways.

Miss entries are allocated lowest-numbered first. A way is pending while a
busy miss entry holds it, and B2 compares the lookup's line with all eight
entries, so the tag SRAM is never trusted for a pending way and two lookups
of one missing line back to back get the same entry. A repeated fill beat
rewrites its rows, and a beat for an entry that is not in use is dropped.

5.5 Flush
---------

``flush`` clears every valid bit. The hub raises it only while the bank is
idle.

6 Hub
=====

6.1 Port stage
--------------

Each request port has a two-entry skid buffer, so ``req<p>_ready`` comes from
a register. The port stage gives each accepted quad its stamp and finds its
tile window, and the skid entries hold the quad in the compact form of Table
4b. Each return port has a register.

The window is found on the request inputs in the cycle in which the quad is
accepted, after the port's input delay of 2.6 ns, so the logic is kept
shallow. It works on each axis alone (``tc_quad_axis``). The pixel with the
smallest offset d_i = u_i - u_0 is found from the signs of six differences
modulo 4096, because d_a - d_b equals u_a - u_b modulo 4096 when d_a and d_b
have the same sign, and otherwise the negative one is smaller. The sign of a
12-bit difference is taken from a compare of the low 11 bits, built as a
tree. Beside the order, the tile of every pixel is compared with the tile of
every other pixel, with that tile plus one and with that tile less one, which
gives the window and offset codes for each choice of the first pixel. The
pick of the smallest pixel then selects among them in the same AND-OR that
loads the skid entries, so that it passes one select.

6.2 Request network
-------------------

For each bank, the oldest of the lookups that name it is granted, by stamp
compared modulo 1024, with ties broken by the lower home number. Stamp j is
older than stamp i when (i - j) mod 1024 lies in 1 to 511. The network builds
this from the top bits and a four-level compare of the low nine bits, with no
carry chain. No lookup is
granted to a bank whose ``bank_hold`` is high.

6.3 Stamps
----------

The stamp counter counts cycles in which at least one quad is accepted. The
hub compares the newest stamp with each home's head stamp and with the stamps
in the port stage. The compare is registered and ``req<p>_ready`` comes from
the port stage's register, so all ``req<p>_ready`` fall within two cycles once
the lead is 496 or more, and the lead is never more than 498. The order
modulo 1024 holds to a lead of 511, so oldest-first stays a total order.

6.4 Return network
------------------

The four bank responses reach the four homes through a 4x4 Benes network of
six 2x2 permuters in three stages. Each home receives at most one response per
cycle, because it issues at most one lookup per cycle, so the destinations
form a partial permutation. The first-stage permuter of banks 0 and 1 puts a
lone response on its upper output. The first-stage permuter of banks 2 and 3
sends each response to the middle permuter that holds no response for the
same pair of homes. The middle stage then sorts by pair of homes and the last
stage by home.

The permuters are set from hub registers, so that in the response cycle only
the responses pass through them. Setting them from a home field carried
with the responses put the decode in the response cycle, after the crossing of
the hub strip and ahead of the 262 bits of each permuter, and that path was
the top's worst (sign-off of run 38, +0.028 ns of setup slack at the slow
corner, from bank 0's response home to home 3's texels).

A grant that the request network makes in cycle t is taken into the bank's B0
register at edge e, which ends cycle t, and its response leaves the bank at
edge e+5 (Section 3.3). The hub takes the same ``bank_valid`` and
``bank_home`` of each bank into its own copy of the four B0 registers at edge
e, computes the six settings from the copy, and carries them in step with
B1 to B4. At the edge that loads the bank response register, the settings are
loaded into sixteen copies, each of which steers a sixteenth of the bits of
every permuter, because one register would drive over a thousand select pins
spread over the network region. The registers are listed below.

.. table:: Table 7. Setting registers of the return network

   =======================  ====  ============  ==========================================
   Register                 Bits  Loaded at     Content
   =======================  ====  ============  ==========================================
   ``b0_valid``,            12    e, with B0    Grants of the four banks, as the banks
   ``b0_home``                                  take them
   ``settings[0]``          6     e+1, with B1  Settings computed from the copy of B0
   ``settings[1]`` to       18    e+2 to e+4    The same settings, in step with B2 to B4
   ``settings[3]``
   ``switches[0]`` to       96    e+5           Sixteen copies of the settings, each for
   ``switches[15]``                             a sixteenth of the bits
   =======================  ====  ============  ==========================================

Reset clears every register, which is the setting for no response. The copy
is exact because a bank's B0 register takes ``bank_valid`` and ``bank_home``
at each edge, B1 to the response register pass them on with no stall, and
both sides are reset by the same ``rst_n``. An assertion in
``tc_ret_network`` requires the grants in the copy to name each home at most
once, which the settings rely on. Each home's merge asserts that a response
arrives exactly in the cycles in which one of its lookups expects it.

6.5 Fill path and AXI4 master
-----------------------------

The AXI4 master takes the four banks' miss requests in round-robin order and
sends each as one AR (``ARLEN`` 1, ``ARSIZE`` 4, INCR) with ``ARID`` = {bank,
entry} and address ``BASE[slot] + 32 m``. R beats are routed by ID to the
bank's fill input. Every beat of a line read of which either beat carried
SLVERR or DECERR is passed on as zeros (Section 3.4). The ERROR event is the
handshake of that line's last beat, never an earlier beat, and ERROR_ADDR
names the first such line. The master raises the event as that beat is
passed on, and keeps the address of every outstanding read for that
purpose. The committed copies of BASE sit in the hub block beside the
register file.

From release 1.1 each read also carries the committed ARCACHE and ARPROT of
its line's slot. The slot's attributes are chosen in the base stage, with
the same index as ``base_value`` (``base_attr``), and held in the AR stage
beside the address (``ar_attr_q``), so they are stable while ARVALID is high.
Both reset to ARCACHE 0011 and ARPROT 000, release 1.0's constants.

6.6 Commit
----------

A commit holds every ``req<p>_ready`` low, waits for all slices to be idle
and all reads to complete, pulses ``flush``, copies the register values into
the core's committed copies, and lets ready rise again. The register side's
request reaches the core through a synchronizer, and the acknowledgement comes
back the same way.

From release 1.1 the register side also holds ATTR0 to ATTR7, seven bits a
slot, built as BASE is: no reset pin, cleared to 0x03 on the same edge as
BASE, and loaded through one clock gate a slot (``g_attr[s].u_gate``) whose
enable is the clear or a write to that slot. A write to ATTR starts a commit
as a BASE write does. The core keeps 56 copies (``attr_copy``) on the copy
gate's clock beside ``base_copy``, so they change only at a commit.

7 Clocks, resets, modes and test
================================

``cfg_clk`` is timed as a clock of twice the period with edges aligned to
``clk`` at the ports, and paths between the two domains are timed as
synchronous. The slices have ``clk`` only.

Each domain's flip-flops are reset only by their own domain's synchronized
reset, and a domain sees the other's reset only as a synchronized status bit.
The core reads committed copies of BASE in ``clk`` flip-flops, which only
``rst_n`` resets.

The BASE and CONTROL source registers on the ``cfg_clk`` side are the one
exception to asynchronous reset. They have no reset pin and are cleared
synchronously on a ``cfg_clk`` edge, once a register reset has been seen by
the core through its synchronizer and the core has stopped copying. A copy
therefore never samples a register while it is being cleared.

Every flip-flop is on a scan chain, and no chain mixes the two domains. Clock
gates are instantiated through ``tc_clock_gate`` (``sg13g2_slgcp_1``, test
enable from ``scan_en``). In scan shift, ``test_mode`` bypasses the reset
synchronizers and disables the SRAMs.

8 Release 1.1 as an ECO
=======================

Release 1.1 adds the per-slot read attributes (Sections 6.5 and 6.6) as a
functional ECO to the routed top of run 98, which is release 1.0's design
built on the slice of run 96 after the slice's area recovery. The slice,
its layout and its sign-off are unchanged. The frozen design's RTL, constraints and flow stay
as they are, and the RTL and testbench changes are patches that the build
applies to copies. The patched RTL is synthesized with the frozen script.
The flip-flops, clock-gate enables and outputs whose values differ between
the two synthesized netlists, and those that are new, are patch points, and
the cones behind them are copied into the routed top, reusing any net of
the routed top that computes the same function. The new cells are placed
with every frozen cell locked, the new flip-flops are stitched into the
hub's chains of their clock (chain 16 on ``clk``, chain 20 on
``cfg_clk``), the new clock sinks join the existing trees within the kit's
fanout limit of 8, and the changed nets are routed again. The ECO has its
own sign-off level, ``mooreite_tc_eco``, with the top's limits and a record
of what it leaves unchanged.
