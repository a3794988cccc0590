.. ============================================================================
.. eco_attributes.rst : read attribute ECO on the routed top, runs 99 to 110
.. ============================================================================

=====================================================
mooreite-tc: Read Attribute ECO, Runs 99 to 110
=====================================================

1 The frozen database
=====================

The ECO starts from the top's final database of run 98. The frozen design's
RTL, constraints and flow are unchanged, so the flow must still rebuild it.
Run 99 is ``make flow THREADS=8`` in a clean clone of commit 5ec308a with an
empty build folder (5 min 41 s). Its DEFs and GDS equal those of the whole
sign-off at commit 8334257 (Sign-off report excerpts, Section 11), by SHA-1.

.. table:: Table 1. Run 99 against the recorded build

   ========================  ==============  ==============
   File                      8334257         Run 99
   ========================  ==============  ==============
   tc_slice final DEF        a2021a53f9f8    a2021a53f9f8
   tc_slice final GDS        b43416ec75f2    b43416ec75f2
   mooreite_tc final DEF     e93bbd0e8945    e93bbd0e8945
   mooreite_tc final GDS     d46def27d469    d46def27d469
   ========================  ==============  ==============

2 The patch
===========

The RTL patch (``eco/rtl``) was synthesized with the frozen script: 392
cells and 129 flip-flops more than the frozen synthesis, 8 new clock gates,
every frozen register and gate name kept. The functional patch is derived
by ``flow/eco_derive.py`` and applied by ``flow/eco_patch.tcl``
(``make mooreite_tc_eco-patch``). Its last derivation (run 110) found 293
patch points: 129 new flip-flops, 8 new gate enables, 12 changed register
inputs (owed, b_valid_q, aw_ready_q, w_ready_q, commit_pending and
r_data_q[6:0]) and the 7 tied outputs. It copied 363 cells and took 39
nets of the routed top as found.

The patch points and the nets taken as found rest on random simulation,
which can miss a difference that only rare input values show (run 109
did). The derivation is therefore not trusted alone: the proof of the
ECO's netlist against the patched RTL, and sign-off's equiv and rtl checks,
decide whether the patch is right.

Its runs are listed below.

.. table:: Table 2. Runs of the ECO level

   ====  =====================================  =========  ========  =============================================
   Run   Change                                 Setup      Hold      Result and cause
   ====  =====================================  =========  ========  =============================================
   100   Cones copied at synthesis sizes        -4.737     +0.080    The 8:1 attribute mux spans the hub block
                                                                     to the strip with minimum cells (a22oi_1 at
                                                                     0.162 pF, 2.5 ns slews); the timing ECO,
                                                                     which changes few cells at the top, left it
   101   New logic repaired with every frozen   +0.033     +0.081    Frozen placement fails: the timing ECO
         cell held                                                   resized 4 frozen cells and legalization
                                                                     moved them by up to 4.8 um
   102   Frozen cells held through the timing   -0.063     +0.081    A new end buffer and its wire on the net of
         ECO                                                         a strength-4 tree buffer delayed a port
                                                                     stage register on its path to slice 3
   103   End buffers beside their leaf twins    +0.040     +0.062    Clocks fail: a w_data bit on the gates'
                                                                     leaf 0.55 ns early (port skew), clock slew
                                                                     443 ps at AR-stage sinks 370 um away
   104   Sinks on register leaves, clusters     +0.027     +0.062    Clock slew 361 ps: each new gate 200 um from
         within 200 um                                               its flip-flops
   105   Gates at their flip-flops' centre,     +0.018     +0.053    Electrical fails: frozen net8122 at 302.2
         with a buffer                                               fF (limit 300) after the router lengthened
                                                                     it; clock slew 158 ps
   106   Frozen cells fixed in place instead    -0.014     --        The weak parent net of run 102 again
         of held; relay buffers
   107   A strong parent a level up             -1.631     --        The search took a net one level below the
                                                                     root: port skew 1.94 ns
   108   The net above a weak parent, with a    +0.047     +0.053    Frozen, electrical, slack and clocks pass;
         relay                                                       equivalence fails at m_axi_arcache: reused
                                                                     frozen nets that the routed top computes
                                                                     otherwise (an inverter pair rewired)
   109   Reuse checked on the routed top        +0.019     +0.076    Equivalence fails at s_axil_rdata[2]: two
                                                                     ATTR gate enables matched one BASE enable on
                                                                     all 12,288 random vectors
   110   Rare nets copied, 196,608 vectors      +0.050     +0.066    Equivalent; frozen, electrical, slack and
                                                                     clocks pass
   ====  =====================================  =========  ========  =============================================

Slack is the sign-off's worst at the slow corner in runs 102, 105, 106 and
108 to 110 (``signoff run signoff/mooreite_tc_eco.toml --only
frozen,slack,electrical,clocks``), and the flow's final stage elsewhere.
Hold is the worst at any corner. No run left router or antenna violations.

3 Run 110
=========

The quick sign-off of run 110 (frozen, electrical, slack, clocks, goals,
``--out build/signoff/eco-quick``) gave these lines:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 75 s
           note: placement: frozen.except allows 47 changes
           note: clock_tree: frozen.except allows 163 changes
   PASS  electrical   19 of 19 items passed, 92 s
   PASS  slack        45 of 45 items passed, 92 s
   figures: period_ns=6.4516 setup_slack_ns=0.050412 hold_slack_ns=0.0662

A second quick run on the same layout (``--only
structure,crossings,equiv,rtl,size -j 4 --out build/signoff/eco-logic``)
passed all five, with the constant-output and unread-input allowances
shrunk to what the patched RTL leaves:

.. code-block:: text

   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    7 of 7 items passed, 13 s
   PASS  equiv        6 of 6 items passed, 18 s
   PASS  crossings    4 of 4 items passed, 20 s
   PASS  rtl          6 of 6 items passed, 28 s
   figures: synth_cells=24052

A third (``--only placement,macros,grid,routing,antenna,corners,parasitics,
sdc,constrained,exceptions -j 4 --out build/signoff/eco-layout``) passed all
ten: placement 3 of 3, macros 7 of 7, grid 7 of 7, routing 6 of 6, antenna
1 of 1, corners 12 of 12, parasitics 3 of 3, sdc 21 of 21, constrained 19 of
19, exceptions 3 of 3.

Its frozen figures are cells added 1,011, removed 47, resized 0, moved 0,
and nets rerouted 2,581. The goals check of that run judged cells_moved and
cells_added (at most 1,400) and could not judge the goals whose figures
only a whole run measures. ``make equiv-mooreite_tc_eco`` proved the final
netlist equal to the patched RTL. Of the cells added, 363 are copied cones,
409 come from the repair of the new logic, the rest are the flip-flops,
gates, port buffers and 20 clock-tree buffers, and those of the timing ECO.

The patch's cells and wires are drawn in ``doc/pictures/
mooreite_tc_eco_patch.png``, with every frozen standard cell taken out.
They lie in the hub block around the register file and in the strip
toward the AXI4 master.

4 CI and whole sign-off
=======================

The CI command on a clean clone of commit 5461779 (the ECO of run 110),
with an empty HOME, passed in 27 min 12 s, the ECO's part included: its
final stage, flow checks (setup +0.018 ns at the final stage), layout rules
and their planted faults, early check, the proof against the patched RTL,
the scan flush through all 21 chains (chain 16 at 949 and chain 20 at 404
flip-flops), the reset check on the patched RTL and the ECO's netlist, and
flat timing and insertion delay.

One ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder at
commit 3afc776 then rebuilt the frozen flow and the ECO (final DEF SHA-1
006c8f5c…, GDS 46f9ed4d…) and ran the whole sign-off at level
``mooreite_tc_eco``: SIGNOFF OPEN, 30 checks passed and only the outline
goal open, as ``signoff/pending`` lists it. DRC, LVS, IR drop, power, gate-level
simulation and levels passed with the rest; ``frozen`` gave 0 changes
outside its exceptions, and the goals cells_moved 0 (at most 0) and
cells_added 1,011 (at most 1,400) passed. Its figures are in
``runs/signoff.csv`` and its lines in the run record Sign-off report
excerpts, Section 12.

5 What the sign-off figures show
================================

The ECO's worst setup path at the slow corner is its own, from
``m_axi_arready`` to the AR stage's attribute registers (+0.050 ns), and
its worst hold path at the fast corner runs into ``b_valid_q``, whose next
state it rebuilt (+0.066 ns). Flat timing of both levels falls from +0.138
ns (run 98) to +0.032 ns, on the frozen path from slice 3's
``scan_out[1]`` to ``scan_out[13]``: the repair of the new logic, which
holds every frozen cell but not every frozen net, put an inverter pair
(``eco_repair_299`` and ``eco_repair_300``) in front of that port's output
buffer, where the stage's estimate read -0.047 ns. By a count on the final
netlist, with new cells told by their names, 140 of the repair's 409 cells
lie in 108 chains that start and end on frozen cells or ports alone. Every
such change is a cell added; none moves or resizes a frozen cell, and the
frozen check allows them. The frozen database's cells are written as FIXED
in the ECO's DEF, because the ECO fixes them in place to keep its timing
repair from moving them.
