.. ============================================================================
.. README.rst : testbench patch for the per-slot read attributes
.. ============================================================================

======================================================
mooreite-tc: Per-Slot Read Attributes, Testbench Patch
======================================================

1 Design
========

Release 1.1 gives each texture slot its own ARCACHE and ARPROT, held in
ATTR0 to ATTR7 and committed to the core beside BASE0 to BASE7 (interface
specification, Sections 6.1, 8 and 9). ``attributes.patch`` extends the
frozen testbench ``tc_tb`` for it. ``make eco-tb`` applies it to a copy of
``tb/`` in ``build/eco/tb``, and ``designs/mooreite_tc_eco.json`` names that
copy. The frozen ``tb/`` is not changed, and the release 1.1 bench is written
from the interface specification alone, as the frozen one is.

The bench keeps its twelve runs under the frozen names. The new cases are
appended to the ``regs``, ``commit`` and ``reset`` runs, after their frozen
part, so that the frozen part of each run draws the same random numbers as
before. The ``random`` run also writes ATTR among its commits, and the
unused addresses that the ``regs`` run writes now start at 0x60.

2 Checks
========

The checks added by the patch are listed below. They are made in every run,
so the eight runs that never write ATTR check that every read carries
ARCACHE 0011 and ARPROT 000, as release 1.0 did.

.. table:: Table 1. Checks added

   ======================  ==================================================================
   Module                  Check
   ======================  ==================================================================
   ``tc_ref_model``        Keeps the register values of ATTR0 to ATTR7 beside BASE0 to BASE7
                           in every epoch. An ATTR write opens an epoch when it is accepted
                           and makes it definite at its response, a register reset opens an
                           epoch of reset values (0x0000_0003), and the end of a core reset
                           makes the register values definite. On every AR handshake, the
                           read must carry the ATTR of the slot of a waiting quad's line in
                           the epoch whose BASE gives the read's address, where the epoch is
                           one that the quad may use
   ``tc_l2_model``         ARCACHE on every AR is a read encoding that AXI4 defines (0000,
                           0001, or bit 1 set). ARCACHE and ARPROT stay stable while ARVALID
                           is high (the frozen payload check, which already covered both)
   ``tc_tb_pkg``           ID reads 0x4D54_4302 wherever the frozen runs read it
   ======================  ==================================================================

The reference model, and not the L2 model, compares a read with its slot's
values, because only the model knows which waiting quads need a line. The
L2 model counts the reads whose values differ from the previous read's, and
the reads with values other than the reset value. Each run prints both
counts, with the number of reads accepted while a commit waited for its
write response.

3 Runs
======

The runs are listed below with what the patch adds to each. Cycles and
seconds are from sign-off's bench check on the patched RTL and bench
(``signoff run signoff/mooreite_tc_eco.toml --only design,bench -j 4``, out
folder ``eco-bench``, Verilator 5.046), 16.6 s for all twelve. All twelve
also pass in the four-state simulator, run by hand on the same copies.

.. table:: Table 2. Runs of the release 1.1 bench

   ==================================  ===================================================================  ======  ====
   Plusargs                            Added                                                                Cycles     s
   ==================================  ===================================================================  ======  ====
   ``+test=workload``                  The checks of Section 2 only                                          5,737  0.28
   ``+test=latency``                   The checks of Section 2 only                                          5,327  0.27
   ``+test=conflict``                  The checks of Section 2 only                                          3,281  0.16
   ``+test=phase``                     The checks of Section 2 only                                         28,263  1.53
   ``+test=miss``                      The checks of Section 2 only                                         72,385  2.95
   ``+test=commit``                    Slots 2 and 5 at 0x2F and 0x50, alternating on every pipe, with at   57,299  2.93
                                       least 50 changes of values between reads. Nine ATTR writes in
                                       traffic on all eight slots: alone, while ARREADY is held low so
                                       that reads of quads accepted before the write wait at the port,
                                       and two writes posted back to back, one with only byte 0. At least
                                       50 reads accepted while those commits wait. BASE2 written with
                                       0x0001_2360 alone, then a strobed BASE write, an invalidate and a
                                       STATUS write: every ATTR reads unchanged, and reads of all eight
                                       slots after each carry the unchanged values
   ``+test=reset``                     In traffic, with a different value in every slot: a core reset       38,149  1.90
                                       alone with an ATTR read in the first cycle after it, and with an
                                       ATTR write in the first cycle after it. A register reset alone with
                                       an ATTR read in the first cycle after it (0x0000_0003), all eight
                                       read back, and reads of all slots once the reset values are
                                       committed. A register reset alone with an ATTR write in the first
                                       cycle after it, the other seven at their reset value
   ``+test=error``                     The checks of Section 2 only                                          9,403  0.55
   ``+test=regs``                      ATTR reset values, also at 0x43. Ones written give 0x7F. 0x04         6,847  0.28
                                       reads back as zero, and all sixteen ARCACHE values written with
                                       random upper bits read back by the bit 1 rule. Byte strobes: no
                                       byte 0, bit 1 clear without byte 0, byte 0 alone with bit 1 clear,
                                       no strobes. BASE unchanged by ATTR writes. Reads of slot 0 carry
                                       ARCACHE 0000. An ATTR7 write behind a read that the L2 holds gets
                                       no response and every ready stays low for 300 cycles, and the next
                                       read of slot 7 carries the new value. Then eight slots of
                                       different values, at least 40 changes between reads
   ``+test=stamp``                     The checks of Section 2 only                                         31,579  1.43
   ``+test=rule``                      The checks of Section 2 only                                         38,169  2.25
   ``+test=random +seed=1 +rounds=2``  ATTR writes of random defined values among the commits, in traffic   39,393  2.01
   ==================================  ===================================================================  ======  ====

The requirements of release 1.1 are covered by the runs listed below.

.. table:: Table 3. Requirements and runs

   ===============================================================  ======================================
   Requirement (interface specification)                            Runs
   ===============================================================  ======================================
   ATTR fields, reset values, bits 31:7, byte strobes (6.1)         ``regs``, ``reset``
   Bit 1 clear stores bits 3:2 as zero (6.1)                        ``regs``, ``commit``
   ID 0x4D54_4302 (6.1, 12)                                         ``regs``, ``commit``, ``reset``
   ATTR write response held until its commit completes (8.2)        ``regs``
   Reads of quads accepted before a commit keep the old values,     ``commit``, ``random``
   reads after it use the new ones (8.3, 9.2)
   Every read carries its slot's committed values (9.2)             every run
   A BASE write alone changes no attribute (8.1)                    ``commit``
   Core reset alone: the core loads the register values (8.4)       ``reset``
   Register reset alone: reset values, then their commit (8.5)      ``reset``
   ARCACHE and ARPROT stable while ARVALID is high (9.2)            every run
   Only defined ARCACHE read encodings are issued (6.1)             every run
   ===============================================================  ======================================

4 Planted faults
================

Each fault below was planted in a copy of the patched RTL, outside the
repository, and the ``regs``, ``commit``, ``reset`` and ``random`` runs were
made on it in the four-state simulator. Every fault fails at least one run.
The ECO bench on the unpatched release 1.0 RTL, with the stop at 20 errors
lifted, also fails both counts of value changes (0 of 40 and 0 of 50).

.. table:: Table 4. Planted faults

   ======================================================  ==========================  ====================================================
   Fault                                                   Runs that fail              First error
   ======================================================  ==========================  ====================================================
   ARPROT taken from the next slot                         all four                    Read with ARPROT 010 where the slot holds 101
   ATTR loaded on every AXI4-Lite write (no enable)        all four                    Read with 0000 and 000 where the slot holds 0011
   ATTR loaded on a BASE write of its slot                 all four                    Read with 0000 and 111 where the slot holds 0011
                                                                                       and 000
   Core copies loaded on every clk edge, not at commits    commit, reset, random       Read of a quad accepted before a commit with the
                                                                                       new value
   Bit 1 rule missing                                      regs, commit                ATTR0 reads 0x04, and a read carries the reserved
                                                                                       ARCACHE 1100
   ATTR write starts no commit                             all four                    Read with 0011 where the slot holds 0000
   ATTR write answered before its commit                   regs, commit, reset         ATTR7 write answered while a read was outstanding
   No load of ATTR after a core reset                      reset                       Read with 0011 and 000 where the slot holds 0000
                                                                                       and 011
   Register reset leaves ATTR unchanged                    reset                       ATTR reads 0x60 in the first cycle after the reset
   Reset values not committed after a register reset       reset                       Read of a line of the old BASE once the reset values
                                                                                       are taken as committed
   Byte strobes ignored                                    regs                        ATTR2 changed by a write without byte 0
   ARCACHE driven from the BASE stage, not the AR stage    all four                    Read with the wrong ARCACHE, and AR changed while
                                                                                       waiting
   ID left at 0x4D54_4301                                  regs, commit, reset         ID read 0x4D54_4301
   Bit 7 of ATTR reads as one                              regs, commit, reset         ATTR reads 0x83 at reset
   ATTR reset value zero                                   all four                    Read with 0000 where the slot holds 0011
   ======================================================  ==========================  ====================================================

5 Coverage and mutants
======================

The figures below are from ``signoff run signoff/mooreite_tc_eco.toml
--only design,bench,coverage,mutants -j 4`` (out folder ``eco-function``)
on the patched RTL of ``eco/rtl/attributes.patch`` with this patch. Both
bars are those of the frozen level.

.. table:: Table 5. Coverage and mutants of the release 1.1 bench

   ======================  ===========================  =========
   Figure                  Result                       Bar
   ======================  ===========================  =========
   Lines                   99.4 % (1,264 of 1,271)      90 %
   Branches                99.3 % (424 of 427)          90 %
   Mutants, all modules    28 of 30 caught              26 of 30
   Mutants, control logic  18 of 20 caught              14 of 20
   ======================  ===========================  =========

The lines and branches not reached are in ``tc_commit``: the abort of a
commit in its drain and copy states, and the default state. One mutant
of the draw lies in logic that the patch adds (``is_attr`` inverted in
``tc_regs``), and it is caught, first by the latency run. The four survivors
are the changes that survive at the frozen level, with the same text, and
their outcome is argued in the frozen testbench's documentation (Section
8, Table 7). They are listed below under the numbers of this draw.

.. table:: Table 6. Survivors

   =========  ======================================================  ================================
   Mutant     Change                                                  Frozen row
   =========  ======================================================  ================================
   All 7      ``tc_miss_queue`` of slice 2: the beat 0 flag of an      Top 7, equivalent
              entry is set by every fill beat
   All 9      ``tc_alloc_bypass`` of slice 2: a way whose line fills   Top 9, not bounded
              at an edge still counts as waiting at that edge
   Control    ``tc_home`` of slice 0: a lookup at track stage 6 is     Top 94, equivalent
   94         never matched with the head
   Control    ``tc_commit``: the settle count after a core reset is    Top 101, equivalent
   102        skipped
   =========  ======================================================  ================================

The patch adds the ATTR copies to ``tc_commit`` on the copy gate's clock,
and leaves its states and counts as they are, so the argument for the
settle count still holds. The other three survivors lie in the slice, which
the patch does not change.

The frozen level still passes its bench on the frozen RTL and bench
(``signoff run signoff/mooreite_tc.toml --only design,bench -j 4``, out
folder ``frozen-bench``), 13.9 s for its twelve runs in that check.

6 Limits
========

The following is not checked, or only in part.

- A quad accepted between an ATTR write's acceptance and its response may
  use either value, as for BASE, so its reads are checked against both.
  Reads of quads accepted before the write and after the response are
  checked against one value each.
- The commit of reset values after a register reset alone has no write
  response to mark its end, and the specification gives no bound on it. The
  bench takes it as complete once the block has been idle for 300 cycles
  after the release, and only then requires the reset values on reads.
- After a register reset every BASE is zero, so all slots share their line
  addresses, and a read then passes if it carries the values of any slot
  that waits for that line. The reset run programs BASE again before its
  last case.
- The bench reads the bit 1 rule as part of the write of byte 0: a write
  with ``wstrb[0]`` clear leaves ATTR unchanged whatever ``wdata[1]`` is.
  The specification does not say so in words, and a design that cleared
  bits 3:2 on such a write would fail the ``regs`` run.
- Whether a write with no byte strobe set starts a commit is not stated,
  and the bench accepts either.
- The ``sim`` and ``sim-lanes4`` make targets run the frozen bench, so the
  release 1.1 runs have not been made at ``TAP_LANES`` = 4.

7 Status over a core or register reset
======================================

``status.patch`` adds the status cases below to the ``reset`` run, after
its frozen part, on an idle block with every line invalidated and STATUS
cleared, and also as a run of their own, ``+test=reset_status``. Sign-off
takes at most twelve bench runs, so its ``reset`` run carries them. The
patch applies with ``patch -p1`` to the testbench that ``attributes.patch``
gives, and leaves the other eleven runs and the frozen part of ``reset`` as
they were.

7.1 Run
-------

The run checks that a status event that the core has seen before ``rst_n``
is asserted still reaches STATUS and ERROR_ADDR after the core reset
(interface specification, Sections 6.2 and 8.4). It starts from the usual
bring-up, with both resets released, BASE0 to BASE7 programmed and STATUS
cleared. The L2 model answers every read with a latency setting of three
cycles, ARREADY high, no idle R cycles and no stray beats. Each trial uses a
tile of its own, and the slot and the pipe change from trial to trial, so
every error line has its own address and ERROR_ADDR never holds the
expected value before the trial.

In each trial, ``rst_n`` is asserted d edges after the edge of the event, at
0.3 of a period after that edge, held low for three cycles and released at
the same phase. Once ``req<p>_ready`` has risen, the bench waits 8
``cfg_clk`` cycles and reads STATUS and ERROR_ADDR. It then writes 0x3 to
STATUS and reads bits 2:0 back as zero. Each sweep takes d from 0 to 24.
Table 7 lists the sweeps in the order in which they run.

.. table:: Table 7. Sweeps of ``+test=reset_status``

   ==================================  ================================================  ===========================
   Sweep                               Event and the edge it is counted from             Expected after the release
   ==================================  ================================================  ===========================
   SLVERR on both beats                A one-line quad misses, and the L2 answers its    STATUS 0x1, ERROR_ADDR the
                                       read with SLVERR on both beats. From the edge     line's byte address
                                       that takes the RLAST beat
   Rule quad                           A well-formed quad fetches a line. Then a quad    STATUS 0x2
                                       whose pixels 0, 1 and 3 are one texel, with
                                       pixel 2 two tiles to the right, hits that line
                                       in one lookup. From the edge at which it
                                       returns (13 cycles after acceptance, bound 15)
   Rule quad behind an error line      As the rule quad, but a quad on the next pipe     STATUS 0x3, ERROR_ADDR the
                                       first misses a line that the L2 answers with      error line's byte address
                                       SLVERR on both beats, and the rule quad is
                                       offered in the cycle after that RLAST beat, so
                                       that its RULE event can wait behind the error
   SLVERR on beat 0 alone              As the first sweep, beat 1 OKAY                   As the first sweep
   DECERR on beat 1 alone              As the first sweep, beat 0 OKAY                   As the first sweep
   ==================================  ================================================  ===========================

The answers come from a table of forced responses by line address in the
bench package, which the L2 model sends and from which the expected texels
follow (zero for the whole line), so the reference model is unchanged. The
L2 model also records the cycle and line of the last RLAST beat. The first
wrong trial of a sweep counts as a bench error, and later wrong trials are
only printed. A sweep with a wrong trial ends with one more bench error that
lists its d, so the run always completes within the limit of 20 errors.

The run then reads lines across a register reset (interface specification,
Sections 6.2 and 8.5). A register reset leaves the core running, so a line
read can take its first beat while ``cfg_rst_n`` is asserted and its last
beat after the release. The ERROR event of such a read falls after the
release, and it must be judged by the read's own two beats, whatever the
previous read of the same ID carried. Every case reads new lines of slot 6
in eight sets of each bank, in one-line quads, with a latency setting of 60
to 160 cycles, ARREADY high and no stray beats. It takes the following
steps.

1. Earlier lines of one kind are read 32 at a time, all four pipes in one
   bank, the bank changing from batch to batch, until every ID from 0 to 31
   has carried one. 8 ``cfg_clk`` cycles after the block is idle, STATUS and
   ERROR_ADDR are checked, and STATUS is cleared.
2. 32 new lines are asked for while the L2 holds every beat. When all the
   quads have been accepted, the bench waits 200 cycles and asserts
   ``cfg_rst_n`` at 0.3 of a ``cfg_clk`` period after an edge.
3. Four cycles later the L2 answers the first beat of every outstanding read
   and goes on holding the last beats. ``cfg_rst_n`` is released two cycles
   after the last first beat, at 0.3 of a ``clk`` period after an edge.
4. The L2 answers the last beats 26 cycles after the release. Once the block
   has drained, the bench waits 8 ``cfg_clk`` cycles and reads STATUS and
   ERROR_ADDR.

The register reset returns STATUS and ERROR_ADDR to zero, and every ERROR
event of the case falls after the release. ERROR must therefore be set
exactly when a line read after step 2 began had SLVERR or DECERR on either
beat, and ERROR_ADDR must name the first of those lines in the order of
their last beats, or read as zero when there is none. The L2 model logs
every completed read with its ID, whether either beat carried an error, and
the edges that took both beats, and the bench takes the expected values from
that log. The same log shows that the case was reached: no last beat may be
taken before the hold ends, and at least one read must have its first beat
during the reset and follow a read of the other kind on its ID, or no read
since power-up. Every quad of step 2 must also have been accepted before
the reset. The counts are printed. Table 8 lists the cases. After each
case BASE0 to BASE7 are written again, since the reset left them at zero,
and their commits also invalidate the lines. STATUS is then cleared.

.. table:: Table 8. Lines across a register reset

   ============================  ========================  ================================  ==============================
   Case                          Earlier lines             Lines across the reset            Expected at the end
   ============================  ========================  ================================  ==============================
   Good lines after error lines  SLVERR on beat 0, OKAY    OKAY on both beats                STATUS 0x0, ERROR_ADDR zero
                                 on beat 1
   Error lines after good lines  OKAY on both beats        SLVERR or DECERR on beat 0 in     STATUS 0x1, ERROR_ADDR the line
                                                           turn within each bank, OKAY on    whose last beat came first
                                                           beat 1
   Mixed lines from power-up     None, no read since       OKAY on both beats, or SLVERR on  STATUS 0x1, ERROR_ADDR the
                                 power-up                  beat 0, in turn within each bank  first error line by its last
                                                                                             beat
   ============================  ========================  ================================  ==============================

In both runs the first two cases follow the core reset sweeps. The case from
power-up needs a block that has read no line, so only ``+test=reset_status``
makes it, ahead of the sweeps.

7.2 Results
-----------

Table 9 lists the runs, made outside sign-off with seed 1 on copies of the
RTL with the patches applied, the four-state simulator on four threads and
Verilator 5.046 on one. The release 1.1 RTL is ``rtl/`` with
``eco/rtl/attributes.patch``. The status path RTL adds
``eco/rtl/status.patch``, once as of commit 9042192, in which the status
reset also clears ``pushed`` in ``tc_axi_master``, and once as it now
stands, in which ``pushed`` has no reset. The 4-lane rows use a copy of the
package with ``TAP_LANES`` = 4. Verilator builds the bench with ``--binary
--timing``, as sign-off's bench check does. Seconds are wall-clock time, for
the four-state simulator of its whole command with elaboration, and for
Verilator of the built binary's run alone.

.. table:: Table 9. Runs of the status cases

   ==========================  ======================  =====  ==========  ======  ====  ========
   Plusargs                    RTL                     Lanes  Simulator   Cycles     s  Result
   ==========================  ======================  =====  ==========  ======  ====  ========
   ``+test=reset_status``      Release 1.1             16     Four-state  25,777   3.3  8 errors
   ``+test=reset_status``      Release 1.1             4      Four-state  25,991   3.1  8 errors
   ``+test=reset_status``      Status path, 9042192    16     Four-state  25,777   3.0  4 errors
   ``+test=reset_status``      Status path, 9042192    4      Four-state  25,991   3.6  4 errors
   ``+test=reset_status``      Status path, 9042192    16     Verilator   25,819   1.7  3 errors
   ``+test=reset_status``      Status path             16     Four-state  25,777   3.0  Pass
   ``+test=reset_status``      Status path             4      Four-state  25,991   3.6  Pass
   ``+test=reset_status``      Status path             16     Verilator   25,819   2.5  Pass
   ``+test=reset``             Release 1.1             16     Four-state  62,117   6.0  8 errors
   ``+test=reset``             Release 1.1             4      Four-state  66,983   6.5  8 errors
   ``+test=reset``             Status path, 9042192    16     Four-state  62,117   5.1  2 errors
   ``+test=reset``             Status path, 9042192    4      Four-state  66,983   6.4  2 errors
   ``+test=reset``             Status path, 9042192    16     Verilator   62,421   5.4  2 errors
   ``+test=reset``             Status path             16     Four-state  62,117   5.3  Pass
   ``+test=reset``             Status path             4      Four-state  66,983   7.6  Pass
   ``+test=reset``             Status path             16     Verilator   62,421   6.9  Pass
   ==========================  ======================  =====  ==========  ======  ====  ========

On the release 1.1 RTL every error comes from the core reset sweeps, and
the cases across a register reset pass. Table 10 gives the d at which each
sweep is wrong there. With the bench before the register reset cases,
Verilator gave the same d at 16 lanes in ``+test=reset_status`` (17,141
cycles, 1.6 s), and that run has not been made again.

.. table:: Table 10. Wrong trials on the release 1.1 RTL

   ==================================  ==============  ==============================
   Sweep                               16 lanes        4 lanes
   ==================================  ==============  ==============================
   SLVERR on both beats                d = 0 to 8      d = 0 to 8
   Rule quad                           none            none
   Rule quad behind an error line      d = 0 and 1     d = 0 to 2 (``reset_status``),
                                                       d = 0 and 1 (``reset``)
   SLVERR on beat 0 alone              d = 0 to 8      d = 0 to 8
   DECERR on beat 1 alone              d = 0 to 12     d = 0 to 12
   ==================================  ==============  ==============================

In every wrong trial of the error sweeps, STATUS reads zero and ERROR_ADDR
keeps the value that it held before the trial. In the wrong trials behind an
error line, ERROR and ERROR_ADDR are right and RULE is clear. Every sweep is
right at every d from 13 to 24, so the expected values are met when no event
is in flight at the reset. The first error of ``+test=reset_status`` at 16
lanes is the following, and at 4 lanes it comes at cycle 1347.

::

   BENCH ERROR cycle 1217: reset_status: SLVERR on both beats, d = 0: STATUS 00000000 ERROR_ADDR 9df25d00, expected STATUS 00000001 and ERROR_ADDR 6122c920

On the status path RTL of commit 9042192 every sweep is right at every d,
and every case across a register reset fails, at both lane counts in the
four-state simulator and at 16 lanes in Verilator. The first error of
``+test=reset`` at 16 lanes in the four-state simulator is the following.
ERROR is set, and ERROR_ADDR names one of the good lines read across the
reset.

::

   BENCH ERROR cycle 58193: reset_status: good lines after error lines: STATUS 00000001 ERROR_ADDR 31c336e0, expected STATUS 00000000 and ERROR_ADDR 00000000

In the case of error lines after good lines, ERROR_ADDR names a later error
line instead of the first, so no line read across the reset was reported.
In a trace of ``+test=reset_status`` at 16 lanes (``+l2_trace``), the line
that ERROR_ADDR named in that case was asked for 67 cycles after the
release, and both of its beats came after it.

::

   BENCH ERROR cycle 61815: reset_status: error lines after good lines: STATUS 00000001 ERROR_ADDR 9c221ce0, expected STATUS 00000001 and ERROR_ADDR 9c21fd80

From power-up, the four-state simulator reads ERROR_ADDR as unknown, and the
first error of ``+test=reset_status`` is ``BENCH ERROR cycle 859: RDATA
unknown`` (cycle 1007 at 4 lanes). In Verilator, where no flip-flop starts
unknown, ERROR_ADDR names another error line than the first.

On the status path RTL as it now stands, both runs pass at both lane counts,
every sweep right at every d, and in Verilator at 16 lanes. From 10 to 20
reads were outstanding at each register reset, and each of them had its
first beat during the reset, after a read of the other kind on its ID or
after none since power-up. The other eleven runs pass on that RTL at 16
lanes in the four-state simulator, and their logs match those of the bench
before the register reset cases line for line.

The checks that the case was reached were seen to fail on copies of the
bench outside the repository. With the last beats not held, all three cases
fail on last beats taken before the hold ended. With the first beats held
until the last beats are answered, they fail on a case with no first beat
during the reset. In an earlier form of the case, whose batches spread the
earlier lines over all four banks, at most six reads of a bank were
outstanding at once, and it failed on IDs that had carried no earlier line.

7.3 Limits
----------

The following is not checked, or only in part.

- ``rst_n`` changes at one phase of the cycle. Odd and even d put it on
  both sides of a ``cfg_clk`` edge, but a reset close to the ``cfg_clk``
  edge at which the register side takes the event is not tried, and a
  simulation without delays would not show a metastable capture there.
- The sweep behind an error line reaches its case only through this
  design's timing, in which the RULE event still waits when the quad
  returns 13 cycles after acceptance. The specification gives no time from
  acceptance to the event, so in a design that reports it sooner the sweep
  passes without reaching the case.
- The rule quad sweep passes on the release 1.1 RTL at every d, because
  the event has reached the register side before the quad returns. It
  guards against a change that loses an event that was already taken.
- The core reset sweeps run on an idle block apart from the trial's quads,
  with fixed L2 timing. Events in traffic, and several error lines around
  one core reset, are not tried.
- ERROR_ADDR is not checked in the rule quad sweep, nor after the earlier
  good lines of a case across a register reset, since the specification
  does not say what it holds after ERROR has been cleared with no error
  since.
- Across a register reset, ``cfg_rst_n`` is asserted and released at one
  phase each, and the last beats come 26 cycles after the release. No
  ERROR event falls during the reset or in the cycles just after its
  release, so what the block reports for such an event is not checked. A
  copy of the bench outside the repository swept that gap from 0 to 26
  cycles in the case of error lines after good lines, on the status path
  RTL as it now stands at 16 lanes, and passed at every gap. At a gap of 0
  the first last beat is taken two edges after the release.
- How many reads are outstanding at the register reset, and which IDs they
  carry, follow from this design's lookups and miss entries. The bench
  requires only one read with its first beat in the reset after a read of
  the other kind on its ID, and prints the counts. Each ID takes at most one
  such read per case, and IDs without one are not tried in that case.
- The case from power-up runs only in ``+test=reset_status``, outside
  sign-off, because the ``reset`` run has read lines on every ID before its
  status cases. On an RTL that judges such a read with an unwritten
  ``first_error``, the outcome depends on the simulator's start value.
- Every quad of a case must be accepted before the register reset. Quads
  accepted after the commit of the reset values, which use BASE values of
  zero, are not part of the case.

7.4 Mutants of the status path level
------------------------------------

``make function-mooreite_tc_eco2`` draws its mutants from the RTL with both
patches, and catches 28 of 30 and 18 of 20 (control logic), above the bars
of 26 and 14 (run on commit be1ce44, with the cases across a register
reset). Four survivors are the changes of Table 6 and keep their outcome.
Sign-off's mutant check proves the fifth, control mutant 97, equivalent. It
drops the term ``~reset_commit`` from ``execute`` in ``tc_regs``.
``reset_commit`` is set only by the register reset and clears at the first
edge at which ``cfg_up`` is high, since ``grant_q`` and ``commit_pending``
stay low until then. The write channel's ready flip-flops load ``cfg_up`` as
well, so no write is taken before that edge, and ``aw_full`` and ``w_full``
are low whenever ``reset_commit`` is high. The term is therefore never
needed, and a write handed over at once after the release is carried out
after the reset's commit in both designs.

``make eco2-proof`` shows it on a copy of the patched ``tc_regs`` with the
properties of ``eco/tb/formal`` included: a proof by k-induction that
``aw_full``, ``w_full``, both readies, ``grant_q`` and ``commit_pending``
are low while ``reset_commit`` is high, the cover of the states round the
term, and a planted fault (the write channel opened before ``cfg_up``) on
which the property fails. The proof takes the clock gates as open and
``cfg_rst_n`` as a free input, and runs on ``tc_regs`` alone.
