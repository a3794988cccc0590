.. ============================================================================
.. models.rst : protocol models, their findings and the rules they fixed
.. ============================================================================

=================================
mooreite-tc: Protocol Models
=================================

1 Models
========

The lookup, pin and replay protocol is checked by two Murphi models at the
smallest size at which requests collide. The message model covers the
exchanges between homes, the request network, banks and the L2. The bank
pipeline model covers one bank cycle by cycle, with the registers of the
bank's RTL. Both are checked by rumur under ``make model``, and
``make model-mutants`` shows that each check fails when the rule that it
guards is broken. Table 1 lists the runs.

.. table:: Table 1. Model runs

   ==============  ===================================================  ==========  ======  ===================
   Run             Size                                                 States      Time    Result
   ==============  ===================================================  ==========  ======  ===================
   messages_evict  2 homes, 2 quads per window, lines in bank 0         1,509,730   71 s    Pass
   messages_cross  2 homes, 1 quad per window, lines in banks 0 and 1   74,017      3 s     Pass
   pin_all         messages_evict with pins held by every parked quad   1,709,018   75 s    Deadlock, expected
   bank_pipeline   1 bank, 1 home, every register of the bank           1,894,075   102 s   Pass
   ==============  ===================================================  ==========  ======  ===================

In every run three lines compete for the one set of two ways of bank 0,
and each bank has two miss entries. States and times are those of ``make
model`` on four threads at commit 49febdb, whose message model is the
current one. The bank pipeline model's figures are from commit 35ba119, and
that model has not changed since. The bank pipeline model follows the bank
RTL of this revision.

2 Message model
===============

2.1 Agents and messages
-----------------------

Each home keeps a window of quads in acceptance order and issues one lookup
at a time in window order. Up to two answers can be on their way back to a
home. Bank 1 holds a single line, which gives a quad a second line in
another bank. The messages map onto model actions as Table 2 shows.

.. table:: Table 2. Messages

   ==================  ============================================================
   Message             Model action
   ==================  ============================================================
   Lookup              Granted lookup, with the head flag of its quad at issue
   Response            HIT, PENDING with the miss entry, or NOFILL, queued to the
                       home in grant order
   Refusal             NOFILL to a head lookup, which marks the home refused in
                       the bank
   Pin                 A head lookup that is not refused pins its way
   Release             Clears the home's pin and refused mark in every bank when
                       the head retires
   Miss                An allocation takes a miss entry and marks the way pending
   Fill, error fill    The L2 answers any outstanding read, in any order, with
                       data or with an error, which leaves zeros
   Fill notice         Sent to every home, behind the answers already on their way
   Replay              A parked head reissues its window from the head
   Lost grant          Two homes present lookups to one bank and one loses. Its
                       next lookup is withheld from the banks, and both go again
                       in order
   ==================  ============================================================

2.2 Abstractions
----------------

The time between events is free, and so is the arbiter's order: either home
can win a collision. Every grant order that oldest-first arbitration allows
is therefore explored, and more. The stamps and their window (design review,
R9) are not modelled. A bank decides a lookup when it is granted, which stands
for the compare stage of its pipeline. A release takes effect at
retirement, because it reaches every bank in one hub cycle (design
specification, Section 3.3), before any later lookup of that home can reach
a compare stage. Each line takes one lookup (16 lanes).

With two quads per window and lines in both banks, the state space passed 22
million states without finishing in 300 s. Two-line quads are therefore
checked with one quad per window, and eviction with two quads per window in
bank 0.

2.3 Checks
----------

A response that a home does not expect stops the check. Table 3 lists the
properties.

.. table:: Table 3. Message model properties

   ==========================================  ========================================================
   Property                                    What it guards
   ==========================================  ========================================================
   One line, one way (invariant)               No line is valid or pending in two ways of a set, so
                                               a line is read at most once while it is held or
                                               being fetched
   Pending ways and miss entries agree         Every busy miss entry has exactly its pending way
   A pin belongs to its home's head            A pinned way holds the head's line, so a pinned or
                                               pending way is never a victim
   Hit returns its line (assertion)            A hit returns the data of its line, or zeros after an
                                               error fill
   Response expected, not for a retired quad,  Answers reach each home in issue order, so quads
   and in order (assertions)                   retire in acceptance order with their own texels
   Every accepted quad retires (liveness)      From every state, every window can drain
   ==========================================  ========================================================

3 Bank pipeline model
=====================

3.1 Registers
-------------

The model updates every register of the bank once per cycle, as Table 4
lists, and computes the compare stage from them as the RTL does.

.. table:: Table 4. Bank registers in the model

   ====================  ==============================================================
   RTL module            Registers
   ====================  ==============================================================
   ``tc_bank``           B0, B1 and B2; tag SRAM, its output and the capture at its
                         pins; hold; data SRAMs by half line
   ``tc_bank_state``     Valid bits and victim pointer, and their read at B1 with the
                         allocation and fill of the same edge merged in
   ``tc_alloc_bypass``   Line and set matches against the miss entries at B1, with the
                         allocation and fill of the same edge merged in
   ``tc_bank_pins``      Pin register and refused mark, the release register, and the
                         pin read at B1 with the pin write and release merged in
   ``tc_miss_queue``     Entries, beats seen, allocation order, tag, offer and
                         allocation pointers, miss request and acknowledge capture
   ``tc_bank_fill``      Fill beat register and ``fill_ready``
   ====================  ==============================================================

A lookup arrives in any cycle in which hold is low, with the head flag only
for the line of its home's head. A release arrives only once the head's
lookups have left B2. The hub takes a shown miss request at once and
acknowledges it the next cycle. Its delay would only add to the L2's, which
is free: beats of a read arrive in order at any time after it is taken, at
most one every second cycle. An error on beat 0 makes both beats zero, and
an error on beat 1 alone makes the AXI4 master send a zero beat 0 again
before the zero beat 1.

3.2 Checks
----------

Table 5 lists the properties.

.. table:: Table 5. Bank pipeline model properties

   =====================================  ===============================================================
   Property                               What it guards
   =====================================  ===============================================================
   Hit on the way of its line, with data  A hit never returns stale data: the way was last allocated to
   of one completed fill                  the line and both halves come from one fill of it
   Filled line agrees                     Both halves are data, or both are zero after an error
   PENDING names a busy entry of its      Responses and notices leave on one shift register (B3 to
   line                                   B5), so no PENDING response leaves after its line's notice
   Allocation                             Never a pinned or pending way, and never a second way for a
                                          line
   One line, one way; a pin holds its     As in the message model, at every cycle
   line (invariants)
   Line made valid under its own tag      A fill never validates a way whose tag SRAM entry is old
   Bounded waits (invariants)             A fill beat waits at most 4 cycles for an empty B2, a tag write
                                          at most 4 for an empty B0, and a miss request is shown at most
                                          4 cycles after its tag write, so the bank cannot deadlock
   =====================================  ===============================================================

4 Findings
==========

4.1 Pins held by every parked quad deadlock
-------------------------------------------

With ``PIN_ALL`` set, every hit pins its way until its quad retires. The
check ends in the state below, reached on a path of 24 to 35 steps in the
runs made (the path found depends on the order of the threads). Lines X, Y
and Z share the set of bank 0.

.. table:: Table 6. Deadlock with pins held by every parked quad

   ======  =================================================================
   Agent   State
   ======  =================================================================
   Way 0   X, valid, pinned by home 0's second quad
   Way 1   Y, valid, pinned by home 1's second quad
   Home 0  Head needs Z, second quad has hit X
   Home 1  Head needs Z and has been refused, second quad has hit Y
   ======  =================================================================

Neither head can allocate, and neither second quad can retire before its
head. Each home's younger quad pins a way that the other home's head needs,
which is the case in the design review (R5). With pins held by heads only,
the messages_evict run, which differs only in ``PIN_ALL``, passes. A head
pins at most one way of a set, and a set has as many ways as there are
homes (4 and 4, 2 and 2 in the model), so some way not pinned by another
head is always free or pending, and a pending way fills without any quad
retiring.

4.2 Fill notices that arrive before a quad becomes head
-------------------------------------------------------

The design specification, Section 4.5, says that a parked head waits for
the notices of the lines that returned PENDING, and that a notice counts if
it arrives with the response or after it. A younger quad can get PENDING
and then its notice while an older quad is still head. If the home then
waits for that notice once the quad is head, it waits for ever. The model
with that reading reaches a deadlock on a short path (21 steps in one run):
two homes each hold a head on line X and a younger quad on line Y, both
younger quads get PENDING for Y's entry, the L2 answers, and only then do
both heads retire. The rule is fixed as follows, which is how
the home's RTL already works.

- A parked head waits only for the notices of PENDING answers that reached
  it while it was head, one per bank.
- A NOFILL that reached it as head makes it replay at once.
- Any other missing line (an answer received before it became head) does not
  hold the replay. The replay then looks the line up again with the head
  flag, and gets HIT, or PENDING with an entry that the head waits on.

4.3 The bank RTL against the pipeline model
-------------------------------------------

The pipeline model found no fault in the bank RTL. The RTL differs from the
first reading of the design specification, Section 5, in the ways below,
which the specification now states (Sections 5.1 and 5.4).

- Valid bits, victim pointer, pending state and pins are read at B1 for the
  lookup entering B2, with the updates of the same edge merged in, and are
  registered. B2 compares the captured tags with these registers.
- The pending state of a line comes from the miss entries, which hold the
  line from allocation until its second beat is written. The tag SRAM is
  never used for a pending way. The allocation bypass is therefore the
  compare with every busy miss entry, not only with allocations whose tag
  write is still to come.
- A miss request is shown only after its tag write. In the model this order
  is not needed for correctness, since the hold bound (Table 5) writes the
  tag before any fill can complete: a copy that shows the miss at allocation
  was checked by hand and passes. The order keeps the argument simple.
- A fill beat and a tag write use any empty slot, not only the slots that
  hold asks for.

4.4 Other rules made explicit
-----------------------------

- The lookup behind a lost one is withheld from the banks, so a lost grant
  changes nothing but the time at which the loser's lookups are granted, and
  they are granted in order.
- An error fill sends its notice like any fill. Without it, a head waiting on
  the line stops (Table 7).
- A head whose line was refused, or whose line returned NOFILL before it
  became head, replays at once with the head flag (design review, R1).
- Only lookups that carry the head flag pin. A quad that becomes the oldest
  of its pipe while its earlier lookups are in flight holds no pin for their
  lines until it replays, so such a line can be evicted and read again.
- While a home is marked refused in a bank, younger lookups do not allocate
  there. The models cannot check this rule, because its breach only delays
  a head (Table 7).

5 Mutants
=========

Each change in Table 7 but the last is applied to a copy of a model by
``make model-mutants``, and the check named failed. The last change was
checked by hand with the messages_evict sizes and survives.

.. table:: Table 7. Model mutants

   ==========================  ============  =============================================
   Change                      Model         Check that failed
   ==========================  ============  =============================================
   Lost lookup not sent again  Messages      Response out of order
   Head waits on a NOFILL      Messages      Deadlock
   Error fill without notice   Messages      Deadlock
   Victim may be pinned        Messages      A pin belongs to its home's head
   Younger PENDING waited on   Messages      Deadlock (Section 4.2)
   No allocation bypass        Pipeline      One line in two ways
   No valid bypass             Pipeline      PENDING response after its line's notice
   No pin bypass               Pipeline      Victim is pinned
   No hold for fill beats      Pipeline      Bounded wait of a fill beat
   Tag written to other way    Pipeline      Line made valid under an old tag
   Valid after one beat        Pipeline      Filled line is stale or mixed
   Hit without the valid bit   Pipeline      Hit returns stale data
   Refused marks ignored       Messages      None (survives, see Section 4.4)
   ==========================  ============  =============================================

6 Left out
==========

The models leave out the items below.

- Stamps, the stamp window and the arbiter's order (Section 2.2)
- Several lookups per line below 16 lanes, lanes and positions
- Commits, flush, invalidate and resets
- More than one set per bank, and the set index compares
- Quads with lines in two banks and two quads per window together
- Stages B3 to B5 of the bank, and two homes in the pipeline model
- Livelock under a fair schedule: liveness is checked as reachability of
  an empty window from every state
