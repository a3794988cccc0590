.. ============================================================================
.. slice_closure.rst : slice timing closure, runs 40 to 44
.. ============================================================================

===================================================
mooreite-tc: Slice timing closure, runs 40 to 44
===================================================

1 Cause of the gap
==================

Run 12 met setup by 0.020 ns on the flow's own extraction, and sign-off
read -0.047 ns at the slow corner on the same database. The worst path ran
from a window SRAM's capture register to the splitter
(``u_home.u_window.pin_data[72]`` to ``u_home.u_splitter.held_taps[1][10]``).
Both reports list the same cells and the same clock tree on it. In
sign-off's report the register's clock-to-output is 0.023 ns slower and the
two cells after it, which drive the longest wires, 0.071 and 0.048 ns
slower, so the wires were read differently and the cells and constraints
were not.

The two extractions differ in two ways. Sign-off sets the kit's resistance
of each cut (20 ohm a via, 22 ohm a contact) before it extracts, and scales
the capacitance of its one nominal extraction by 1.12 at the slow corner and
by 0.88 at the fast one. The flow read its extraction at nominal
capacitance for both corners, and the platform's RC script, which the flow
reads with the constraints, writes 2 ohm a via into the database, where the
extraction takes it. The path was timed again on the database of run 12,
with the slow corner alone and the functional constraints, to weigh each
part.

.. table:: Table 1. Worst path of run 12 at the slow corner

   ==================================================  ===========
   Parasitics                                          Slack (ns)
   ==================================================  ===========
   Flow extraction as in run 12                        +0.155
   Kit cut resistances                                 +0.140
   Platform cut resistances, capacitance x 1.12        -0.111
   Kit cut resistances, capacitance x 1.12             -0.127
   Sign-off's own SPEF, timed by the layout tool       -0.047
   Sign-off                                            -0.047
   ==================================================  ===========

The capacitance scale makes most of the gap. The layout tool's extraction
reads about 2.7% more capacitance than sign-off's (median over the 10,901
nets above 5 fF), so with the kit's cuts and the corner scales it reads the
worst setup path about 0.07 ns worse than sign-off. At the fast corner it
gave +0.056 ns of hold against sign-off's +0.055 ns.

The fix is in the flow. The slice's settings now carry the kit's cut
resistances and the corner scales, and both the ECO stage and the final
stage extract with those cuts and read a scaled copy of the SPEF for each
corner. Both then read the constraints again, on the extracted wires and
the tree as it stands, and the wires once more behind them. The port budgets
count from the register nearest the mean clock arrival, which the
constraints pick when they are read, and in run 41 a choice made before the
ECO's clock buffer went in read hold 0.05 ns better than the final stage.

2 ECO stage
===========

The ECO runs on the routed and filled database, before the final stage. It
removes the fill, repairs slew and capacitance, setup and hold on the
extracted wires at the corners as sign-off reads them, makes the new and
resized cells legal with all other cells locked, routes the touched nets
again and extracts afresh, for at most three rounds, until setup and hold
meet 0.02 ns. It then fills again and checks that every input that reaches
a gate still has its diode.

One endpoint needed more than repair. The enable of the fill beat's clock
gate (``u_bank.u_fill.u_beat_gate.u_cell``) comes from the input
``fill_valid`` through its port buffer alone, and a clock gate is clocked
about 0.4 ns before the mean arrival of its registers, while the port
budget counts from that mean. Run 40 stopped there, in the ECO's record and
in a report of its database::

    round 3    setup  -0.076 ns  total   -0.124 ns  hold   0.098 ns  total    0.000 ns
    u_bank.u_fill.u_beat_gate.u_cell/GATE (sg13g2_slgcp_1)    6.729    6.805   -0.076 (VIOLATED)

Part of that miss came from the stale reference of Section 1. Read as
sign-off reads it, the enable missed by 0.020 ns before the ECO of run 42,
and sign-off had read -0.009 ns on it in run 12.

In run 41 and later, a clock gate whose enable misses setup gets a buffer
(``sg13g2_buf_2``) in front of its clock pin. The beat registers behind it
then take the clock later by the same delay, and hold into them is
repaired with the rest. Sign-off's clocks check, which holds the port
registers to within 0.5 ns of the mean arrival, passes with it (port skew
0.120 ns in run 44).

Run 42 passed slack at sign-off and failed electrical on one net, a buffer
of an earlier repair that drove 301.7 fF against the kit's 300 fF at the
slow corner. That limit had been repaired on nominal wires. From run 43 on
each round first repairs slew and capacitance, with the SRAM outputs held
out, because they must reach their capture registers with nothing between
(the kit's Liberty limits their load to 6.4e-14 of its picofarad unit).
Run 44 is run 43 with the layout tool's own repair options moved into the
tool hooks. It gave the same layout and figures.

The lines below are from the ECO record of run 44.

::

    before     setup  -0.089 ns  total   -1.837 ns  hold   0.075 ns  total    0.000 ns
    clock gate u_bank.u_fill.u_beat_gate.u_cell, enable slack -0.020 ns, clock buffer gate_clock10257
    round 1    setup   0.004 ns  total    0.000 ns  hold   0.032 ns  total    0.000 ns
    round 2    setup   0.022 ns  total    0.000 ns  hold   0.076 ns  total    0.000 ns
    inputs without a diode 0

3 Results
=========

The runs are listed below. The flow's slack is that of the final stage at
both corners, in the layout mode of the constraints, where the test
controls are free. Runs 40 and 41 give the ECO's and the final stage's
reading. Sign-off ran ``slack``, ``clocks``, ``electrical``, ``routing``,
``antenna``, ``parasitics`` and ``corners``.

.. table:: Table 2. Slice runs 12 and 40 to 44

   ======  ==============  ==============  ===============  ===============  =====================
   Run     Flow setup      Flow hold       Sign-off setup   Sign-off hold    Sign-off
           (ns)            (ns)            (ns)             (ns)
   ======  ==============  ==============  ===============  ===============  =====================
   12      +0.020          +0.102          -0.047           +0.055           slack failed
   40      -0.076 (ECO)    +0.098 (ECO)    not run          not run          not run
   41      -0.004          +0.046          not run          not run          not run
   42      +0.021          +0.080          +0.037           +0.081           electrical failed
   43      +0.022          +0.076          +0.060           +0.077           7 of 7 passed
   44      +0.022          +0.076          +0.060           +0.077           7 of 7 passed
   ======  ==============  ==============  ===============  ===============  =====================

Sign-off's setup is at the slow corner and its hold at the fast corner, in
the functional mode. The shift mode met setup by 0.568 ns and hold by 0.077
ns. The flow now reads setup 0.04 ns below sign-off and hold within 1 ps of
it, where run 12 read setup 0.067 ns and hold 0.047 ns above it. Hold keeps 77 ps for the few picoseconds that
hold inside a block reads worse in flat timing of both levels. Every run
kept 0 router violations and 0 antenna violations at the flow's final
check, and at sign-off where it ran. Global routing left 10% of the die over what
detailed routing can fill, as in run 12, and detailed routing closes it.

4 Views for the top
===================

The abstract and the timing views now come from the final stage. Each
corner's Liberty is written in a session that loads only that corner (the
fast view's log reads the fast corner's three libraries and no other), from
the constraints' mode without drivers, with propagated clocks and the final
stage's extraction scaled to that corner as sign-off scales it. The arcs of
some ports in the views of run 44 are listed below, at the smallest clock
transition and, for outputs, at the 100 fF load of the constraints. The
fast view's clock-to-output is the fast corner's, at 41% of the slow one.
The views written before from the placed slice had ideal clocks (0.79 ns
from ``clk`` to ``result_valid`` at the slow corner, 0.34 ns at the fast).

.. table:: Table 3. Arcs of the slice views, run 44 (ns)

   ==============================  ============  =======  =======  =======
   Port                            Arc           Slow     Typical  Fast
   ==============================  ============  =======  =======  =======
   ``result_valid``                clock to Q    2.481    1.547    1.023
   ``lookup_valid``                clock to Q    2.601    1.616    1.061
   ``bank_resp_texel[0]``          clock to Q    2.555    1.607    1.062
   ``miss_valid``                  clock to Q    2.603    1.626    1.070
   ``quad_valid``                  setup         -0.578   -0.407   -0.296
   ``quad_valid``                  hold          0.875    0.580    0.412
   ``lookup_grant``                setup         -0.577   -0.391   -0.271
   ``fill_data[0]``                setup         -0.369   -0.299   -0.248
   ``fill_data[0]``                hold          0.738    0.531    0.393
   ==============================  ============  =======  =======  =======

Clock to Q is the later of rise and fall. Setup and hold are the rising
input's setup and the larger hold. Setup is negative and hold positive
because the clock reaches the capture registers about 1.4 ns after the
slice's clock pin at the slow corner. The top's clock tree must be balanced to these arcs.

5 Diodes at the inputs
======================

The abstract that the top reads has full obstructions on Metal1 to
TopMetal1, and the top's wires to a slice input end at its pin. A stage
after the clock tree puts an ``sg13g2_antennanp`` on the net of every input
that reaches a gate, beside the gate nearest the pin, before global
routing. The diodes are kept from later repairs, and the ECO checks that
each is still there. 560 inputs got one. After legalization 262 of them lie
within 5 um of their gate, 432 within 10 um and all within 29.6 um (run 44).
``bank_pos[0]`` (tied to zero at 16 lanes) and ``resp_valid`` reach no gate.
The routed abstract of run 44 states antenna areas on its pins, the diodes'
diffusion included.

The ECO's diode check was seen to fail on a copy of the filled database of
run 44 from which one diode had been removed.

6 Pins in the four placements
=============================

All 1,169 signal pins of the slice lie on its south edge in orientation N.
Each copy's pins were found on the top's floorplans by the edge of the
copy's outline that they lie on. The table below lists the orientations, on
the placed database of top run 13, which has all four, and on the latest
floorplan of the top, where slice 1 is in orientation N since top run 21. Every pin of
every copy lies on the edge that faces the strip. The routed abstract of
run 44 has the same outline and pin shapes as the placed one.

.. table:: Table 4. Slice pins at the top

   ========  ===========  =====  ============  ====================  =====================
   Copy      Orientation  Row    Pin edge      Pins on it, run 13    Pins on it, slice 1 N
   ========  ===========  =====  ============  ====================  =====================
   u_slice0  R0           north  south         1,169 of 1,169        1,169 of 1,169
   u_slice1  MY, then R0  north  south         1,169 of 1,169        1,169 of 1,169
   u_slice2  MX           south  north         1,169 of 1,169        1,169 of 1,169
   u_slice3  R180         south  north         1,169 of 1,169        1,169 of 1,169
   ========  ===========  =====  ============  ====================  =====================

7 Other checks and what was not run
===================================

On run 44, sign-off's ``drc`` and ``lvs`` passed (the SRAMs as black boxes,
density not checked), as did ``placement``, ``macros``, ``grid``, ``sdc``,
``constrained``, ``exceptions``, ``structure``, ``equiv``, ``rtl`` and
``crossings``. ``power`` gave 72.05 mW and ``ir`` a static drop of 0.18%,
against the slice's share of 1.5%, and both passed. The project's
equivalence check (``make equiv-tc_slice``) proved the final netlist equal
to the RTL, with the 560 diodes let off as cells that only load a net, and
the flow's own check (``make clean-tc_slice``) passed.

A stricter copy of the kit's antenna deck, which credits a diode at a layer
only if that layer or a lower one already joins it to the gate, found no
violation in the GDS of run 44 in six minutes. That deck was not seen to
fail on a bad input here, and the diodes at the inputs can only be judged
in a GDS of the top, where the top's wires reach them. Sign-off's ``lock``,
``design``, ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``size`` and
project checks were not run on these layouts.
