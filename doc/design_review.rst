.. ============================================================================
.. design_review.rst : failing cases found in the plan, and their fixes
.. ============================================================================

==============================
mooreite-tc: Design Review
==============================

1 Findings
==========

The plan was checked before design work began, by working concrete cases
through it step by step: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Every failing case that could be shown is listed in
Table 1. R1 to R13 come from the first check of the plan, R14 to R18 from a
second check of the revised plan, R19 from testing the home, R20 to R24
from a check of the changes made after the plan was fixed (the return
network set ahead, the R19 fix, the 4-lane splitter, the fill bound and the
4-lane outline attempt), R25 to R27 from a check of the compact quad of
the second outline attempt, made before it was built, and R28 to R31 from a
check of the fourth outline attempt, made before its trial. Each row gives the failing case, its
severity, the fix as the specification now states it (or the reason for
none), and the test or run that covers it.

.. table:: Table 1. Findings

   ====  ========================================  ==========  ==============================================  ================================
   No.   Failing case                              Severity    Fix, or reason for none                         Covered by
   ====  ========================================  ==========  ==============================================  ================================
   R1    After an invalidate, the miss queue of    High        A head with a line that returned NOFILL         Message model and test=miss
         bank 1 is full. A younger quad misses                 replays at once with the head flag, and its
         there without the head flag and gets no               bank allocates a way or refuses it again
         way. It then becomes head and waits for               (design specification, Sections 4.5 and 5.3).
         a fill notice that never comes, so its
         pipe stops.
   R2    At 4 lanes a 16-tap line needs four       Medium,     A line that needs more distinct positions than  Pipeline model, and
         returns. Held in the bank for four        high below  ``TAP_LANES`` is sent as several lookups of     test=workload, test=latency and
         cycles, it makes another home's granted   16 lanes    one cycle each, with their own positions, so    test=conflict built at 4 lanes
         lookup slip, so one home can get two                  each returns once at the fixed latency (design
         returns in one cycle.                                 specification, Sections 3.3 and 3.5).
   R3    Homes 0 and 1 meet in bank 2 and home 0   Medium      The home sends the lost lookup again, and the   Message model and test=conflict
         loses. It learns of it a cycle late, its              one loaded behind it is withheld rather than
         next lookup is granted first and                      sent, so lookups complete in order. A lost
         completes out of order, and every quad                grant costs two or three cycles (design
         behind it parks.                                      specification, Section 4.3, and R19).
   R4    A quad hits line A under the old BASE,    Medium      The core works from committed copies. A BASE    test=commit
         BASE is written, and its missing line B               write starts a commit, which drains every quad
         is fetched under the new value. The quad              and read under the old values before the copy
         returns texels of two textures.                       (interface specification, Sections 8.1 and
                                                               8.3).
   R5    Only heads pin lines, while the           Medium      None to the rule. Pins for every parked quad    Message model, the same model
         specification's first draft pinned the                let two homes deadlock, each home's younger     with PIN_ALL set, which must
         hit lines of every parked quad. A                     quads pinning a set that the other home's head  deadlock, and test=miss
         younger parked quad's hit line can be                 needs. Only head lookups pin (design
         evicted and is fetched again at replay.               specification, Section 5.3), and the cost is
                                                               an extra L2 read.
   R6    ``cfg_rst_n`` clears BASE while the AXI4  High        Each domain is reset only by its own            test=reset
         master samples it, and a read goes out                synchronized reset. The core reads committed
         to a mixed address. In the mirror case a              copies that only ``rst_n`` resets, and each
         core reset leaves the commit handshake                side sees the other's reset as a synchronized
         waiting.                                              status bit (design specification, Section 7,
                                                               and interface specification, Sections 8.4 to
                                                               8.6).
   R7    The L2 answers a line with DECERR. Left   High        An error fills the line with zero texels and    Message model and test=error
         invalid, the line is fetched forever and              makes it valid. STATUS.ERROR and ERROR_ADDR
         an invalidate never drains. Made valid,               record it, and an invalidate fetches it again
         its data return with no sign of the                   (interface specification, Sections 5.3 and
         error.                                                6.2).
   R8    BASE = 0x4000_0FF0 makes a two-beat read  Medium      BASE bits 4:0 read as zero and ignore writes,   test=regs, with an
         cross a 4 KB boundary, and BASE =                     so every read is 32-byte aligned (interface     assertion on every AR address
         0x4000_0008 shifts every texel.                       specification, Sections 6.1 and 9.1).
   R9    A head waits for more than half the       Medium      Stamps are compared modulo 1024. Every ready    test=stamp
         stamp range and then ranks younger than               falls within three cycles once the newest
         new quads. Three stamps spread over the               stamp leads a quad that has not returned by
         range leave no oldest lookup, and the                 496 or more, unless that quad returns within
         bank idles.                                           them, and the newest stamp never leads the
                                                               oldest quad that has not returned by more than
                                                               498 (design specification, Section 6.3, and
                                                               interface specification, Section 7.3).
   R10   Pixels at u = 0, 64, 128 and 192 put      Low to      Every quad is answered from the 2x2 tiles at    test=rule
         four lines into set 0 of bank 0, beyond   medium      its smallest column and row. Taps outside them
         one pin per home and bank, and the head               return zero and set STATUS.RULE (interface
         can starve.                                           specification, Section 5.2).
   R11   A strip of 300 um gives 1,428 tracks on   High        The strip is sized from the wires counted at    Floorplan and Budgets, Tables 7
         Metal3 and Metal5 in the long leg and                 both cuts at 70% track use. The port stage and  to 9, and the overflow per cut
         714 under the notch, against about 2,000              registers sit in the hub block, off the strip,  in the run record of the first
         and 1,300 wires.                                      and messages carry no field that the receiver   top floorplan
                                                               can derive (Floorplan and Budgets, Sections
                                                               2.2 and 4, and design specification, Section
                                                               3.1).
   R12   A 1.35 mm2 slice and a 600 um strip give  High        The 7 mm2 target stays. The outline is derived  Outline and L area in the run
         an L of 8.6 to 9.5 mm2, and a measured                at 16 and 4 lanes (Floorplan and Budgets,       record of every top floorplan,
         outline was to stand in for the 7 mm2                 Section 5), and the outline from the first      and the die-area goal from RTL
         target.                                               synthesis joins the target as a goal at RTL     freeze
                                                               freeze. A miss is listed only after three
                                                               well-founded attempts.
   R13   Against an ideal clock, a 2.6 ns output   Medium,     Port delays count from the mean clock arrival   Sign-off clocks check at both
         delay leaves 2.9 ns of insertion delay    resolved    at the port registers, so insertion delay       levels, and the flat
         at a texel port register, against a 5.1               cancels. Port registers stay within 300 ps of   insertion-delay check of the top
         ns tree.                                              that mean (500 ps with macros), and the 5.1 ns
                                                               is split as 2.0 ns in the slice and 3.1 ns at
                                                               the top (Floorplan and Budgets, Section 6).
   R14   BASE2 is programmed and committed, then   High        On every release of ``rst_n`` the core loads    test=reset, with a slot 2 quad
         ``rst_n`` is pulsed alone. The core's                 the current register values, as in a commit,    after a core reset and no new
         copies return to zero while BASE2 keeps               before any ``req<p>_ready`` rises (interface    BASE write
         its value, nothing starts a commit, and               specification, Section 8.4).
         quads of slot 2 read from address zero.
   R15   With the limit at half the stamp range    High        Every ready falls within three cycles once the  test=stamp
         and ready taken from a register, quads                newest stamp leads a quad that has not
         enter with stamps 512 to 514 while two                returned by 496 or more, unless that quad
         heads hold 0 and 300. Those three meet                returns within them, and the newest stamp
         in one bank, each older than the next                 never leads the oldest quad that has not
         modulo 1024, and no lookup is granted.                returned by more than 498, within the 511 to
                                                               which the order modulo 1024 holds (design
                                                               specification, Section 6.3, and interface
                                                               specification, Section 7.3).
   R16   At k = 1,183 um a slice of 1.35 mm2 is    High        Open after four attempts. With the slice at     Floorplan and Budgets, Section
         at least 1,141 um high and leaves 42 um               62 %, the best routed outline is 7.491 mm2      5.1, the run record Outline
         of strip under the notch, where its                   (strip sized from the routed fill, Metal1 in    attempts, and sign-off's goal
         wires need about 390 um. At 4 lanes the               the strip, channels of 9.6 um, the compact      outline_area_um2
         strip still falls short, and the lane                 quad, the recovered slice, run 98). It is
         count was to follow the cell count.                   bound by the network region, which needs
                                                               about 600 um of the long leg's strip, twice
                                                               the strip under the notch. A strip of 233
                                                               um (attempt 1a) and a build at 4
                                                               lanes (7.229 mm2) overflowed there, and so did
                                                               the networks at x = k with a strip of 243 um
                                                               (6.971 mm2, attempt 4). The target stays.
   R17   Software writes BASE2 and gets its write  High        The write response of a BASE or INVALIDATE      test=commit, with a quad in the
         response while the commit request is                  write is held until the commit has completed,   first cycle after the write
         still in the synchronizer. A quad sent                and no other write is accepted meanwhile.       response
         next is accepted and drained under the                During a core reset it is given at once
         old BASE. INVALIDATE has the same gap.                (interface specification, Section 8.2).
   R18   ``cfg_rst_n`` is asserted just before     High        A register reset stops the core's loads at      test=reset, with the register
         the ``clk`` edge at which the core                    once. The source registers clear only on a      reset at several phases around a
         copies BASE. The registers clear while                ``cfg_clk`` edge after the core has seen the    copy
         they are sampled, and the copies take                 reset through its synchronizer (design
         mixed or metastable values.                           specification, Section 7, and interface
                                                               specification, Section 8.5).
   R19   Two homes that alternate between the      Medium      The lookup loaded behind a lost one keeps       test=phase
         same two banks one cycle apart lose                   ``lookup_valid`` low and never takes a bank.
         grants in turn. A shadow copy still                   Every second loss of a home waits one more
         competes in arbitration, and the even                 cycle, so losses cost two and three cycles in
         two-cycle resend keeps the phases                     turn and the loser falls out of step with the
         locked, so a slice test fell from 2000                winner. Two pipes alternating between two
         to 727 quads per 1,000 cycles.                        banks must return at least 1,800 quads per
                                                               1,000 cycles (design specification, Section
                                                               4.3).
   R20   Pipes 1 to 3 stream hits to bank 0 and    Medium      The bound is derived term by term (design       test=latency, fill to return
         pipe 0's head waits for line X there,                 specification, Section 5.4) and stated at the   from every pipe in every bank
         with younger quads of pipe 0 missing                  ports as 50 cycles from the RLAST handshake
         other lines of bank 0. X is written 19                (interface specification, Section 7.4).
         cycles after its last beat, behind
         another line's beat, and a head lookup
         is lost to that beat's hold: the head
         returns 44 cycles (47 at 4 lanes) after
         the beat, over the first bound of 40.
   R21   The return network set ahead was never    Medium      Closed in the layout. The worst paths of run    Top flow to its final stage,
         built through the flow, and its data                  66 began at slice outputs that drove their      sign-off's slack check and the
         path still runs from a slice's bank                   loads unbuffered across the strip. With a       project's flat timing check
         response through three permuter stages                buffer at every slice output of three or more
         and back across the strip in one cycle.               loads the top meets setup at its final stage
                                                               (run 73). A register stage in the network was
                                                               built and overflowed the network region (run
                                                               64), and is not needed.
   R22   The bank response keeps its home field,   Low         The slice leaves the bank's home field          Synthesis of the slice (the
         which the hub no longer needs, although               unconnected, so it costs no wire at the cuts,   field drives nothing), and R27
         the slice is hardened again anyway.                   and the hub does not read it. Removing it from  for what the hub checks instead
                                                               the bank waits for the next RTL change of the
                                                               slice. R27 lists the check that went with it.
   R23   Attempt 3 leaves the AR wires out of cut  Low         The AR wires are counted: at 4 lanes cut N      Floorplan and Budgets, Section
         N, about 50 beside slice 3's 815 at 4                 needs 172 um, k 1,205.2 um and the L 7.262      5.1
         lanes.                                                mm2. The attempt misses 7 mm2 either way.
   R24   Records still listed the 4-lane latency   Low         The records are brought up to date.             signoff/pending and the run
         as open and R19 as costing throughput                                                                 records
         after both were fixed.
   R25   Pixel u of a quad that breaks the 5x5     High,       Offset code 3 marks the tile before the         The axis miter
         rule at 2048, 4095, 0 and 2048: the       fixed       window, and the expansion adds the tap's carry  (tests/cases/axis_miter.sh) over
         window starts at tile 0 and pixel 1 lies              modulo 4 (design specification, Section 4.1,    all 2^48 coordinates of one
         in tile 1023, one before it, with low                 Table 4c). Two bits a pixel and axis still      axis, which fails on the
         bits 3. Its tap at column 0 lies in the               suffice.                                        saturated code; test=rule
         window, but an offset saturated at 2
         puts it in neither tile, so its texel is
         lost.
   R26   The port stage's request path takes the   Medium,     The window of a new quad is chosen in the       Sign-off slack at the top, run
         axis logic behind the 2.6 ns input        resolved    skid's entry select (design specification,      79; test=latency
         delay: 3.65 ns remain, and synthesis                  Section 6.1). Hit latency stays at 13 cycles.
         alone gave -0.147 ns before the window                The path is the top's worst at sign-off,
         select was moved into the entry select.               +0.138 ns from req3_u[5] (run 79).
   R27   Without the bank response's home field,   Low, open   The return network asserts that the grants in   test=random and test=workload
         a wrong return network setting that                   its copy of B0 form a partial permutation,      (texels); the assertion fires on
         swaps the responses of two homes granted              which its settings rely on. A wrong setting is  a planted copy whose homes are
         in one cycle passes every assertion in                seen by the testbench as wrong texels, or as a  all 0
         the design.                                           hang where both responses are PENDING, not by
                                                               an assertion at its cause.
   R28   All four network groups (4 x 773) and     High        The networks stand partly south of y = h and    Global routing of runs 91 to
         all four port groups (4 x 338) into the               partly in the strip, with the wires across      95, cut H (run record Outline
         hub block cross its north edge at y = h               y = h counted in every trial. That edge never   attempt 4)
         on Metal2 and Metal4: with clock, test                went over 68 % of Metal2 or 82 % of Metal4.
         and AXI4 wires about 4,550 against                    The strip at x = k did (R16).
         about 4,840 tracks, less about 13 %
         under the TopMetal1 via stacks.
   R29   Cut N sized from run 48's 93.2 % of       High        The strips are sized from the highest fill      Floorplan and Budgets, Section
         Metal3, which no detailed routing                     carried through detailed routing, Metal3 and    5.1
         carried: at the 77.8 % of run 38 cut N                Metal5 at 77.8 % and Metal1 at half its free
         needs about 242 um, so k must be 1,180.8              tracks: 243 um at cut N, k = 1,180.8 um.
         um and the slice must shrink 3.6 to 5.2
         %, not 2.6 %.
   R30   A lookup is granted or lost in the cycle  High        No register stage is added. Slice 3's request   Slack at global routing, run 91
         that it is presented, and the slice's                 and return paths must close in one hub cycle,   (run record Outline attempt 4)
         return latency is fixed at its ports and              as in release 1.0. In run 91 the return paths
         checked by the testbench, so no register              into slice 3 missed by up to 0.731 ns at
         stage can be added to slice 3's network               global routing, across the overflowed strip.
         paths, and one GDS serves all four
         slices.
   R31   The notch's south edge west of cut N is   Medium      The AXI4 pins stand on the notch's west edge,   Pin placement of runs 91 to 95
         4.8 um long and holds about nine of the               read address first from the corner (about 83
         59 AR pins.                                           um for 197 pins).
   ====  ========================================  ==========  ==============================================  ================================

R16 is open. The outline misses 7 mm\ :sup:`2` in each of the four attempts,
which were all built and recorded: a strip sized from the router's fill, the
compact quad with fewer wires across the cuts, a slice at 4 lanes, and the
networks moved to x = k, whose trial overflowed at global routing. The
target stays, and the miss is listed with its best figure, 7.491
mm\ :sup:`2` of the compact quad's outline with the recovered slice (run
98).

1.1 Read attribute ECO
----------------------

Before the per-slot read attribute ECO of release 1.1 was built, the
interface specification's new registers, the hub RTL, the sign-off
configuration and the ECO and scan scripts were checked the same way.
Table 1a lists the five failing cases found, all taken into the ECO.

.. table:: Table 1a. Findings on the read attribute ECO

   ====  ========================================  ==========  ==============================================  ================================
   No.   Failing case                              Severity    Fix, or reason for none                         Covered by
   ====  ========================================  ==========  ==============================================  ================================
   E1    ATTR built as BASE loads through a        High        Clock-gate enables are patch points. Each new   test=commit (BASE2 =
         clock gate a slot with no enable in its               gate is copied with its enable cone and hung    0x0001_2360 alone, ATTR writes
         data input. Copying only data cones and               on the clock net of the BASE gate beside it,    during traffic); sign-off equiv
         hanging the registers on the tree loads               and the core-side copies sit on the copy        and rtl at mooreite_tc_eco
         ATTR on every AXI4-Lite write: BASE2 =                gate's clock, so they change only at a commit.
         0x0001_2360 sets every ARCACHE to 0000
         and ARPROT to 110, and free-running core
         copies follow the register side.
   E2    s_axil_wdata[4:2] are unread and          Medium      Patch inputs from ports are taken behind the    Sign-off electrical at
         m_axi_arcache and m_axi_arprot tied in                ports' input buffers. The three newly read      mooreite_tc_eco; the patch
         run 98. A patch from synthesis wires                  inputs get held input buffers and the seven     stage's report
         them straight to flip-flops, and new                  newly driven outputs output buffers in place
         read logic can tap a port net ahead of                of their tie cells. The top has no port
         its buffer, which the electrical check                diodes, so none are added.
         fails (as req2_u[42] did in run 97).
   E3    The copy gate clocks 216 copies in        Medium      New sinks join leaves with room, or new end     Sign-off clocks and frozen
         clusters of eight; 56 more copies, 8                  buffers of their leaf twin's kind beside that   clock_tree at mooreite_tc_eco,
         gates and 14 AR-stage flip-flops cannot               twin, fanout at most 8. Each added tree cell    with every added cell listed
         join the full tree, and the frozen                    and sink is listed under the frozen
         clock-tree item reports every change.                 exceptions with its cause.
   E4    ATTR0 = 0x04 issues ARCACHE 0100, a       Low         A write with bit 1 clear stores bits 3:2 as     test=regs (all 16 written
         reserved read encoding, and an L2 model               zero. The L2 model flags a reserved encoding.   encodings), the L2 model's
         that only compares with the committed                                                                 check on every AR
         value passes it.
   E5    The ECO level cannot pass its locked      Low         signoff/pending gets the row                    The whole sign-off of release
         outline goal, runs/signoff.csv has no                 mooreite_tc_eco:goals:outline_area_um2, the     1.1 with --record
         rows for it, and the plan asked for                   level's figures are recorded by one run with
         SIGNOFF PASS there.                                   --record, and release 1.1 is stated as not
                                                               signed off at the top.
   ====  ========================================  ==========  ==============================================  ================================

2 Covering tests and runs
=========================

The tests and runs named in Table 1 are of the kinds listed below. This
document records no results. They are kept with the runs.

.. table:: Table 2. Kinds of covering test

   ==============================  ===============================================================
   Name                            What it is
   ==============================  ===============================================================
   ``test=NAME``                   A run of the top-level testbench, selected by its plusarg
   Message model                   ``model/tc_messages.m``, the Murphi model of the messages
                                   between homes, arbiters and banks, run by ``make model``
   Pipeline model                  ``model/tc_bank_pipeline.m``, the Murphi model of one bank's
                                   pipeline cycle by cycle, run by ``make model``
   Run record                      A flow run's record in ``runs/``, with its figures
   Sign-off check                  A check of the installed sign-off command, at the level named
   ==============================  ===============================================================
