.. ============================================================================
.. signoff_excerpts.rst : lines of the CI and whole sign-off runs
.. ============================================================================

=====================================
mooreite-tc: Sign-off report excerpts
=====================================

1 Function checks
=================

The lines below are from the CI run of commit 238da61 on a clean checkout
(``make ci``). The lock reads N/A there, because that checkout has no lock
folder beside it. Only the function checks and the early constraint checks
have run, so every verdict is PARTIAL.

::

    tc_slice
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        15 of 15 items passed, 83 s
    figures: bench_quads_per_kcycle=2000 bench_hit_latency_cycles=13
             bench_random_quads_per_kcycle=2054

    mooreite_tc
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 90 s
    PASS  coverage     3 of 3 items passed, 93 s
    PASS  mutants      2 of 2 items passed, 358 s
          all: 90 % (at least 85), 27 of 30 caught
          control: 90 % (at least 70), 18 of 20 caught

2 Early checks
==============

The early runs read each level's DEF after detailed placement, with ideal
clocks and no parasitics.

::

    tc_slice
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed
    figures: timed_endpoints=17132 exceptions=6 excepted_endpoints=4200

    mooreite_tc
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
          note: timed by set_max_delay alone, with no port budget: cfg_rst_n, rst_n
    PASS  sdc          21 of 21 items passed
    figures: timed_endpoints=24462 exceptions=6 excepted_endpoints=1432

3 First whole run of the slice
==============================

The slice of the CI build of commit f25e9f9 (run 12) was run through the
whole sign-off with ``signoff run signoff/tc_slice.toml -j 4`` (22 minutes
on 4 threads).
It failed seven checks. The lines below are the failures and the main
figures.

::

    FAIL  structure    fail unread_input: bank_pos[0], resp_valid
    FAIL  equiv        fail registers: 3283 of 3305 registers' next states differ
    FAIL  rtl          fail outputs: 19 of 607 outputs differ from the RTL
    FAIL  crossings    fail unlisted/func: 1050 crossings with no [[crossing]] entry:
                       rst_n (asynchronous) to u_home.waiting_entry[3][2] (clk)
    FAIL  slack        fail setup/func/slow_1p08V_125C: -0.046581 ns,
                       u_home.u_window.pin_data[72] to u_home.u_splitter.held_taps[1][10];
                       11 of 7189 endpoints miss
    FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
    ERROR record       runs/signoff.csv has no row for tc_slice
    figures: power_mw=71.978 setup_slack_ns=-0.046581 hold_slack_ns=0.054969
             cell_area_um2=3.5963e+05 core_area_um2=1.1076e+06

Placement, grid, antenna, LVS, DRC, routing, power, IR, electrical,
parasitics, corners, clocks, SDC, constraints, exceptions, gate simulation,
coverage and bench passed. Structure, equiv and rtl failed on scan, which
the configuration had not declared as inserted by the layout, and on two
inputs that the slice does not read at 16 lanes. Declared and listed, all
three passed on the same build (``--only structure,equiv,rtl``). The reset
input is now listed as a crossing served by the hub's synchronizer, and
crossings passed on the same build.

4 Whole run of the slice, SIGNOFF PASS
======================================

The slice of this tree's flow (run 44: its final DEF is the same file, by
SHA-1, as that of the build that made run 44's figures, and its GDS is
written without time stamps) was run through the whole sign-off with
``signoff run signoff/tc_slice.toml -j 4 --record`` in about 15 minutes on
4 threads. Every check passed. The lines below are the timing, drop and
clock items and the verdict. The top's sign-off below reads this run for its levels check.

::

    PASS  slack        36 of 36 items passed, 574 s
          setup/func/slow_1p08V_125C   0.060465 ns, fill_data[97] to u_bank.u_fill.beat_data[97]
          setup/func/typ_1p20V_25C     0.49691 ns, fill_valid to u_bank.u_fill.u_beat_gate.u_cell/GATE
          setup/func/fast_1p32V_m40C   0.7308 ns
          hold/func/slow_1p08V_125C    0.30557 ns
          hold/func/typ_1p20V_25C      0.16351 ns
          hold/func/fast_1p32V_m40C    0.076919 ns, fill_data[43] to u_bank.u_fill.beat_data[43]
          setup/shift/slow_1p08V_125C  3.4667 ns;  hold/shift/fast_1p32V_m40C 0.076919 ns
    PASS  ir           drop/VDD 0.17633 % (at most 1.5); drop/VSS 0.1605 %
    PASS  clocks       port_skew/func/slow_1p08V_125C/clk 0.12008 ns (at most 0.5), mean 1.416 ns
    PASS  drc          ran 862 KLayout rules
    PASS  lvs          11 of 11 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    figures: power_mw=72.052 setup_slack_ns=0.060465 hold_slack_ns=0.076919
             cell_area_um2=3.6346e+05 synth_cells=13228
    SIGNOFF PASS tc_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

5 Whole runs of the top
=======================

The top of run 37, with the slice of Section 4, was run through the whole
sign-off with ``signoff run signoff/mooreite_tc.toml -j 6 --record``. The
first run failed structure and crossings, since the configuration had not
yet declared the related clocks, the reset crossings and the port fields
that the interface fixes. It was stopped once they were listed, and both
checks then passed. The second failed lvs on the GDS, whose mirrored and turned
slices lay 907.2 um south of their places:

::

    FAIL  lvs          fail gds/cells: 4 cells differ between the GDS and the database:
                       u_slice2 (tc_slice) is not at (1896.72, 457.38) in the GDS, ...

The GDS step now places each block instance from the DEF. The third run
(45 minutes, most of it DRC) failed only slack and electrical, which stand
in ``signoff/pending``:

::

    FAIL  electrical   13 of 19 items passed, 264 s
          fail slew/func/slow_1p08V_125C: 4 pins over; worst rebuffer1953/A 2.599 ns (at most 2.507)
          fail capacitance/func/slow_1p08V_125C: 9 pins over; worst u_slice2/result_texel[18]
               357.1 fF (at most 300), u_slice2/result_texel[37] 345.1 fF (at most 300)
          fail capacitance/func/typ_1p20V_25C: 3 pins over; worst u_slice2/result_texel[18] 319.3 fF
          (the same three in mode shift)
    FAIL  slack        44 of 45 items passed, 265 s
          fail setup/func/slow_1p08V_125C: -0.13237 ns (at least 0), u_slice2/lookup_stamp[1] to
               u_slice0/bank_home[0]; 58 of 10402 endpoints miss, by 2.493 ns in all
          hold/func/fast_1p32V_m40C 0.095706 ns; setup/func/typ 1.5288 ns; setup/func/fast 2.2736 ns
          setup/shift/slow 10.811 ns; hold/shift/fast 0.095706 ns
    PASS  clocks       port_skew/func/slow_1p08V_125C/clk 0.063674 ns (at most 0.5), mean 2.694 ns;
                       cfg_clk 0.010637 ns, mean 2.646 ns; slew 68.078 ps (at most 150)
    PASS  ir           drop/VDD 0.17942 % (at most 1.5); drop/VSS 0.19983 %
    PASS  power        total 364 mW on the run test=workload, mode func, corner typ_1p20V_25C
    PASS  coverage     lines 99.397 % (1154 of 1161); branches 99.241 % (392 of 395)
    PASS  mutants      all 93.333 % (28 of 30 caught); control 90 % (18 of 20 caught)
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed, 2694 s
          note: black boxes, not checked inside: tc_slice (passed in .../tc_slice/report.json)
    PASS  levels       1 of 1 items passed
    figures: setup_slack_ns=-0.132368 hold_slack_ns=0.095706 all_levels_cells=69261
             placed_cells=36517 router_violations=0 drc_violations=0 ir_drop_pct=0.19983
    SIGNOFF FAIL mooreite_tc (not signed off): 28 passed; failed: slack, electrical;
                 not applicable: frozen, rebuilt, faults, record

Every other check passed: lock, design, size, structure, placement,
crossings, equiv, antenna, bench, rtl, grid, parasitics, corners, routing,
exceptions, constrained, sdc, macros, gatesim and goals. Its two failures
led to run 38 (Section 6).

6 Whole run of the top, SIGNOFF PASS
====================================

The top of run 38 (the network region at 25% density and a 40 um band
before the slice pins), with the slice of Section 4, was run through the
whole sign-off with ``signoff run signoff/mooreite_tc.toml -j 6 --record``
in 58 minutes on 6 threads, DRC 57 of them. A first run on the same layout
had failed slack and electrical only because ``signoff/pending`` still held
their rows of run 37 ("nothing fails under the pending row"). The rows were
removed and the run was started again. The outline goal was not yet in the
limits, since it entered them at commit 02d13ca, so this pass did not judge
the L's area. Every check passed:

::

    PASS  electrical   19 of 19 items passed, 512 s
          capacitance/func/slow_1p08V_125C: 0 pins over; worst u_slice2/result_texel[141]
          292.1 fF (at most 300); slew/func/slow_1p08V_125C: 0 pins over; worst 2.131 ns
    PASS  slack        45 of 45 items passed, 519 s
          setup/func/slow_1p08V_125C  0.028022 ns, u_slice0/bank_resp_home[1] to u_slice3/resp_texel[119]
          setup/func/typ_1p20V_25C    1.4978 ns;  setup/func/fast_1p32V_m40C 2.246 ns
          hold/func/slow_1p08V_125C   0.29684 ns; hold/func/typ_1p20V_25C 0.16121 ns
          hold/func/fast_1p32V_m40C   0.087334 ns, s_axil_wdata[5] to u_regs.w_data[5]
          setup/shift/slow 10.811 ns, typ 12.776 ns, fast 13.893 ns; hold/shift as func
    PASS  clocks       port_skew/func/slow_1p08V_125C/clk 0.11249 ns (at most 0.5), mean 2.701 ns;
                       cfg_clk 0.019766 ns, mean 2.71 ns
    PASS  ir           drop/VDD 0.17517 % (at most 1.5); drop/VSS 0.20442 %
    PASS  coverage     lines 99.397 % (1154 of 1161); branches 99.241 % (392 of 395)
    PASS  mutants      all 93.333 % (28 of 30 caught); control 90 % (18 of 20 caught)
    PASS  lvs          10 of 10 items passed, 923 s
    PASS  drc          3 of 3 items passed, 3442 s
          note: black boxes, not checked inside: tc_slice (passed in .../tc_slice/report.json)
    PASS  levels       1 of 1 items passed
    figures: setup_slack_ns=0.028022 hold_slack_ns=0.087334 power_mw=364.61
             placed_cells=36508 all_levels_cells=69261 router_violations=0 drc_violations=0
    SIGNOFF PASS mooreite_tc: 30 passed; not applicable: frozen, rebuilt, faults, record

7 Whole sign-off of runs 68 and 73, SIGNOFF PASS and OPEN
==========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from an empty build folder,
started at commit e6cc57f, with 8 threads for the flow and ``-j 8`` for
sign-off, and took 54 minutes in all. The flow of both levels took 17 of
them. Each level was then run through the whole sign-off, and the project
checks ran on what sign-off wrote, with their planted faults. The flow gave the slice DEF of run 68 (SHA-1
4a3a85dc…) and the top DEF and GDS of run 73 (SHA-1 1d0cd036… and
6a0e8044…). ``--record`` wrote ``runs/signoff.csv``.

The slice passed every check:

::

    PASS  slack        36 of 36 items passed, 39 s
          setup/func/slow_1p08V_125C 0.018569 ns, quad_v[6] to u_home.u_skid.entry_data[54]
          hold/func/slow_1p08V_125C 0.30611 ns, fill_data[11] to u_bank.u_fill.beat_data[11]
          hold/func/fast_1p32V_m40C 0.077503 ns, fill_data[33] to u_bank.u_fill.beat_data[33]
    PASS  ir           drop/VDD 0.17275 % (at most 1.5); drop/VSS 0.17633 %
    PASS  mutants      all 86.667 % (at least 85), 26 of 30 caught
                       control 80 % (at least 70), 16 of 20 caught
    PASS  coverage     lines 100 % (711 of 711); branches 100 % (210 of 210)
    PASS  lvs          11 of 11 items passed, 276 s
    PASS  drc          3 of 3 items passed, 563 s
    SIGNOFF PASS tc_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top passed every check but its outline goal, which
``signoff/pending`` lists:

::

    PASS  electrical   19 of 19 items passed, 135 s
          capacitance/func/slow_1p08V_125C: 0 pins over; worst rebuffer15975/Y 289.7 fF (at most 300)
    PASS  slack        45 of 45 items passed, 135 s
          setup/func/slow_1p08V_125C 0.081475 ns, u_ret_network.switches[62] to u_slice0/resp_texel[170]
          hold/func/slow_1p08V_125C 0.33846 ns; hold/func/fast_1p32V_m40C 0.095 ns
    PASS  grid         7 of 7 items passed, 50 s
    PASS  routing      6 of 6 items passed, 312 s
    PASS  ir           drop/VDD 1.2349 % (at most 1.5), 14.8 mV at u_slice2;
                       drop/VSS 1.1252 %, at the 50 points of power.sources
    PASS  clocks       port_skew/func/slow_1p08V_125C/clk 0.11705 ns (at most 0.5), mean 2.585
    PASS  coverage     lines 99.438 %; branches 99.279 %
    PASS  mutants      all 93.333 % (28 of 30 caught); control 90 % (18 of 20 caught)
    PASS  lvs          compared 221456 instances, 34078 nets and 1777 ports
    PASS  drc          3 of 3 items passed, 1635 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        3 of 4 items passed
          fail outline_area_um2: 7.7576e+06 (at most 7e+06) [open]
    SIGNOFF OPEN mooreite_tc (not signed off): 29 passed; open: goals;
                 not applicable: frozen, rebuilt, faults, record

The project checks then passed on the same files: slice utilization 61.67 %,
channels of 9.6 um, flat timing +0.068 ns setup at the slow corner and
+0.050 ns hold at the fast one with no crossing path within the budgets
failing flat, clock insertion 1.342 ns (slice), 1.116 ns (top) and 2.661 ns
(flat), the IR split at 1.408 % (VDD) and 1.302 % (VSS) for both levels,
and current density at most 56.3 % of the technology LEF's limit (top VSS,
Metal1).

8 Release runs of runs 68 and 73
================================

``signoff run signoff/NAME.toml --release -j 8``, each level with its own
output folder, ran on the same build right after Section 7, at commit
4ee29de, whose changes since e6cc57f touch only documents, records and one
planted fault's expected line. The release bars allow nothing open. The
slice took 7 minutes and passed. The top took 12 minutes and failed on its
outline goal alone, the item that ``signoff/pending`` lists:

::

    tc_slice
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS tc_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

    mooreite_tc
    PASS  drc          3 of 3 items passed, 536 s
    PASS  record       23 of 23 items passed, 0 s
    FAIL  goals        3 of 4 items passed, 0 s
          fail outline_area_um2: 7.7576e+06 (at most 7e+06)
    SIGNOFF FAIL mooreite_tc (not signed off): 30 passed; failed: goals;
                 not applicable: frozen, rebuilt, faults

9 Whole sign-off of run 79, SIGNOFF PASS and OPEN
=================================================

The design then moved to the compact quad (run record Slice at 62% and the
outline attempts, Section 5). ``make signoff SIGNOFF_FLAGS=--record`` ran
from an empty build folder on a clean checkout of commit d98207a, with 8
threads for the flow and ``-j 8`` for sign-off, and took 51 minutes in all,
8 of them for the flow of both levels. The flow gave the DEFs and GDS of
run 79 (slice DEF SHA-1 7202572d…, top DEF a8cdee7d… and GDS f9cba929…).
Each level was then run through the whole sign-off, and the project checks
ran on what sign-off wrote, with their planted faults. ``--record`` wrote
``runs/signoff.csv``. An earlier run of the same layouts at commit 5d7d08f
gave the same verdicts and figures.

The slice passed every check:

::

    PASS  slack        36 of 36 items passed, 121 s
          setup/func/slow_1p08V_125C 0.003209 ns, quad_slot[1] to u_home.u_skid.entry_data[53]
          hold/func/slow_1p08V_125C 0.32902 ns; hold/func/fast_1p32V_m40C 0.088467 ns
    PASS  ir           drop/VDD 0.17008 % (at most 1.5); drop/VSS 0.16067 %
    PASS  clocks       port_skew/func/slow_1p08V_125C/clk 0.13554 ns (at most 0.5), mean 1.637
    PASS  mutants      all 90 % (at least 85), 27 of 30 caught
                       control 85 % (at least 70), 17 of 20 caught
    PASS  coverage     lines 100 % (649 of 649); branches 100 % (201 of 201)
    PASS  lvs          compared 34161 instances, 19524 nets and 1125 ports
    PASS  drc          3 of 3 items passed, 728 s
    PASS  goals        die_area_um2 1.1322e+06 (at most 1.17e+06)
    SIGNOFF PASS tc_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top passed every check but its outline goal, which
``signoff/pending`` lists:

::

    PASS  electrical   19 of 19 items passed, 102 s
          capacitance/func/slow_1p08V_125C: 0 pins over; worst rebuffer1615/Y 292.8 fF (at most 300)
    PASS  slack        45 of 45 items passed, 103 s
          setup/func/slow_1p08V_125C 0.13809 ns, req3_u[5] to g_port[3].u_port_stage.spare[5]
          hold/func/slow_1p08V_125C 0.3282 ns; hold/func/fast_1p32V_m40C 0.10092 ns
    PASS  ir           drop/VDD 1.2429 % (at most 1.5), 14.9 mV at u_slice2;
                       drop/VSS 1.1236 %, at the 48 and 50 points of power.sources
    PASS  clocks       port_skew/func/slow_1p08V_125C/clk 0.11396 ns (at most 0.5), mean 2.78
    PASS  coverage     lines 99.441 %; branches 99.286 %
    PASS  mutants      all 93.333 % (28 of 30 caught); control 90 % (18 of 20 caught)
    PASS  lvs          compared 225277 instances, 38132 nets and 1777 ports
    PASS  drc          3 of 3 items passed, 1794 s
    OPEN  goals        3 of 4 items passed
          fail outline_area_um2: 7.6682e+06 (at most 7e+06) [open]
    SIGNOFF OPEN mooreite_tc (not signed off): 29 passed; open: goals;
                 not applicable: frozen, rebuilt, faults, record

The project checks then passed on the same files: slice utilization 62.39 %,
channels of 9.6 um, flat timing +0.128 ns setup at the slow corner and
+0.099 ns hold at the fast one with no crossing path within the budgets
failing flat, clock insertion 1.846 ns (slice), 1.005 ns (top) and 2.895 ns
(flat), the IR split at 1.413 % (VDD) and 1.284 % (VSS) for both levels,
and current density at most 44.8 % of the technology LEF's limit (top VSS,
Metal1). ``make handoff`` then built every view from the same build in 66 s
and passed its own checks (integration notes, Section 6).

10 Release runs of run 79
=========================

``signoff run signoff/NAME.toml --release -j 8``, each level with its own
output folder, ran on the same build right after Section 9, from the same
checkout of commit d98207a. The release bars allow nothing open, and the
slice's own testbench, an extra bench, does not count there. The slice took
8 minutes and passed, with 26 of 30 and 16 of 20 mutants caught by the
block-level testbench alone. The top took 13 minutes and failed on its
outline goal alone, the item that ``signoff/pending`` lists:

::

    tc_slice
    PASS  mutants      all 86.667 % (at least 85), 26 of 30 caught
                       control 80 % (at least 70), 16 of 20 caught
    PASS  drc          3 of 3 items passed, 307 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS tc_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

    mooreite_tc
    PASS  drc          3 of 3 items passed, 646 s
    PASS  record       23 of 23 items passed, 0 s
    FAIL  goals        3 of 4 items passed, 0 s
          fail outline_area_um2: 7.6682e+06 (at most 7e+06)
    SIGNOFF FAIL mooreite_tc (not signed off): 30 passed; failed: goals;
                 not applicable: frozen, rebuilt, faults

11 Whole sign-off of runs 96 and 98, SIGNOFF PASS and OPEN
==========================================================

After the fourth outline attempt the slice's area was recovered and the top
built on it in the outline of attempt 2 (run record The recovered slice in
the L of attempt 2). ``make signoff SIGNOFF_FLAGS=--record`` ran from an
empty build folder on a clean checkout of commit 8334257, with 8 threads for
the flow and ``-j 8`` for sign-off, and took 54 minutes in all, with a
stricter antenna reading of the same GDS alongside. The flow gave the DEFs
and GDS of runs 96 and 98 (slice DEF SHA-1 a2021a53…, top DEF e93bbd0e… and
GDS d46def27…), the same as the layout built before. ``--record`` wrote
``runs/signoff.csv``.

The slice passed every check:

::

    PASS  slack        36 of 36 items passed
          setup/func/slow_1p08V_125C 0.019272 ns, bank_line[6] to u_bank.b0_line[6]
          setup typ 0.48144 ns, fast 0.72892 ns
          hold/func/slow_1p08V_125C 0.30947 ns; typ 0.17551 ns; fast 0.096739 ns
    PASS  ir           drop/VDD 0.1535 % (at most 1.5); drop/VSS 0.1625 %
    PASS  clocks       port_skew/func/slow_1p08V_125C/clk 0.17251 ns (at most 0.5), mean 1.447
    PASS  mutants      all 90 % (at least 85), 27 of 30 caught
                       control 85 % (at least 70), 17 of 20 caught
    PASS  coverage     lines 100 % (649 of 649); branches 100 % (201 of 201)
    PASS  lvs          compared 31128 instances, 17616 nets and 1125 ports
    PASS  drc          3 of 3 items passed, 619 s
    PASS  goals        die_area_um2 1.1041e+06 (at most 1.17e+06)
    SIGNOFF PASS tc_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top passed every check but its outline goal, which
``signoff/pending`` lists:

::

    PASS  electrical   19 of 19 items passed
          capacitance/func/slow_1p08V_125C: 0 pins over; worst max_cap13655/X 291.7 fF (at most 300)
    PASS  slack        45 of 45 items passed
          setup/func/slow_1p08V_125C 0.16512 ns, u_slice0/bank_resp_texel[93] to u_slice1/resp_texel[93]
          setup typ 1.4982 ns, fast 2.1884 ns
          hold/func/slow_1p08V_125C 0.316 ns; typ 0.18024 ns; fast 0.095705 ns
    PASS  ir           drop/VDD 1.2429 % (at most 1.5), 14.9 mV at u_slice2;
                       drop/VSS 1.2221 %, at the 48 and 50 points of power.sources
    PASS  clocks       port_skew/func/slow_1p08V_125C/clk 0.12555 ns (at most 0.5), mean 2.644
    PASS  coverage     lines 99.441 %; branches 99.286 %
    PASS  mutants      all 93.333 % (28 of 30 caught); control 90 % (18 of 20 caught)
    PASS  lvs          compared 221095 instances, 40437 nets and 1777 ports
    PASS  drc          3 of 3 items passed, 2183 s
    OPEN  goals        3 of 4 items passed
          fail outline_area_um2: 7.4909e+06 (at most 7e+06) [open]
    SIGNOFF OPEN mooreite_tc (not signed off): 29 passed; open: goals;
                 not applicable: frozen, rebuilt, faults, record

In scan shift the slice's worst setup slack is +0.842 ns and the top's
+10.208 ns at the slow corner, with hold as in func mode. The project
checks then passed on the same files: slice utilization 62.22 %, channels
of 9.6 um, flat timing +0.138 ns setup at the slow corner and +0.072 ns
hold at the fast one with no crossing path within the budgets failing flat,
clock insertion 1.575 ns (slice), 1.091 ns (top) and 2.757 ns (flat) at the
slow corner, the IR split at 1.396 % (VDD) and 1.385 % (VSS) for both
levels, and current density at most 52.1 % of the technology LEF's limit
(top VSS, Metal1). Every planted fault of the project checks and of the
gate-level tests failed as it must. ``make handoff`` then built every view
from the same build in 55 s and passed its own checks (integration notes,
Section 6). The pending row's reason in that checkout still gave run 79's
figure; the goal's own figure above is run 98's.

12 Whole sign-off of release 1.1, SIGNOFF PASS, OPEN and OPEN
=============================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran from
an empty build folder on a clean checkout of commit 3afc776 (run 110's ECO
with records and documents after it), and took 102 minutes in all: 9 for
the flow of both levels and the ECO, 14 for the slice's sign-off, 38 for
the top's, 39 for the ECO's, and 2 for the project checks. The flow gave
the DEFs and GDS of runs 96 and 98 (slice DEF SHA-1 a2021a53…, GDS
b43416ec…; top DEF e93bbd0e…, GDS d46def27…), the same as at commit
8334257, and the ECO's final DEF 006c8f5c… and GDS 46f9ed4d…. ``--record``
wrote the rows of all three levels in ``runs/signoff.csv``; those of the
slice and the top are unchanged.

The slice passed every check, with the figures of Section 11 (setup
+0.019272 ns at slow, hold +0.096739 ns at fast, DRC in 879 s):

::

    SIGNOFF PASS tc_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top of run 98 gave the figures of Section 11 again, with DRC in 2,282 s:

::

    OPEN  goals        3 of 4 items passed, 0 s
          fail outline_area_um2: 7.4909e+06 (at most 7e+06) [open]
    SIGNOFF OPEN mooreite_tc (not signed off): 29 passed; open: goals;
                 not applicable: frozen, rebuilt, faults, record

The ECO level, the top of release 1.1, passed every check but the outline
goal, which ``signoff/pending`` lists for it too:

::

    PASS  frozen       7 of 7 items passed, 276 s
          ports, pins, pin_order, outline, placement, clock_tree: 0 changes
          note: placement: frozen.except allows 47 changes
          note: clock_tree: frozen.except allows 163 changes
    PASS  electrical   19 of 19 items passed
          capacitance/func/slow_1p08V_125C: 0 pins over; worst rebuffer8122/Y 295.4 fF (at most 300)
    PASS  slack        45 of 45 items passed
          setup/func/slow_1p08V_125C 0.050412 ns, m_axi_arready to u_axi_master.base_attr[4]
          setup typ 1.4643 ns, fast 2.2082 ns
          hold/func/slow_1p08V_125C 0.29342 ns; typ 0.14397 ns;
          fast 0.0662 ns, s_axil_bready to u_regs.b_valid_q
          setup/shift/slow_1p08V_125C 11.189 ns; recovery/shift/slow 9.8513 ns;
          hold in shift as in func
    PASS  clocks       port_skew/func/slow_1p08V_125C/clk 0.12605 ns (at most 0.5), mean 2.651;
                       cfg_clk 0.048852 ns, mean 2.541
    PASS  ir           drop/VDD 1.2429 % (at most 1.5), 14.9 mV at u_slice2;
                       drop/VSS 1.2221 %, at the 48 and 50 points of power.sources
    PASS  power        total 358.5 mW on the run test=workload, mode func, corner typ_1p20V_25C
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     lines 99.449 % (1264 of 1271); branches 99.297 % (424 of 427)
    PASS  mutants      all 93.333 % (28 of 30 caught); control 90 % (18 of 20 caught)
    PASS  lvs          compared 221230 instances, 41401 nets and 1777 ports
    PASS  drc          3 of 3 items passed, 2313 s
    PASS  levels       tc_slice: build/signoff/tc_slice/report.json says PASS
    OPEN  goals        5 of 6 items passed
          cells_moved 0 (at most 0); cells_added 1011 (at most 1400)
          fail outline_area_um2: 7.4909e+06 (at most 7e+06) [open]
    SIGNOFF OPEN mooreite_tc_eco (not signed off): 30 passed; open: goals;
                 not applicable: rebuilt, faults, record

The project checks then passed on the files that sign-off wrote, at the
top of run 98 as in Section 11 and at the ECO's layout: flat timing +0.032
ns setup at the slow corner and +0.066 ns hold at the fast one with no
crossing path within the budgets failing flat, clock insertion 1.575 ns
(slice), 1.093 ns (top) and 2.789 ns (flat, at ``u_commit.attr_copy[9]``)
at the slow corner, the IR split at 1.396 % (VDD) and 1.385 % (VSS), and
current density at most 52.2 % of the technology LEF's limit (top VSS,
Metal1, at x = 2,246 um, y = 1,236 um). The scan flush of the ECO's netlist
passed on all 21 chains (chain 16 at 949 and chain 20 at 404 flip-flops),
the reset check passed on the patched RTL and on the ECO's netlist, and the
layout rules passed at the ECO level. Every planted fault of the project
checks, of the gate-level tests and of the ECO's layout rules failed as it
must, and ``make signoff`` exited 0.

``make handoff THREADS=4`` then built every view of release 1.1 from the
same build, the top's from the ECO's final database, at commit 447aa0f in
65 s, and passed its own checks; ``make handoff-faults`` passed
(integration notes, Section 6).

13 Release runs of release 1.1
==============================

``signoff run signoff/NAME.toml --release -j 8``, each level with its own
output folder (``build/signoff/release-NAME``), ran one after another on
the same build right after Section 12, from the same checkout of commit
3afc776. The release bars allow nothing open, and the slice's own
testbench, an extra bench, does not count there. Their DRC read 590 rules
where the whole runs read 862. The slice took 10 minutes and passed, with
26 of 30 and 16 of 20 mutants caught by the block-level testbench alone.
The top of run 98 took 14 minutes and the ECO's top 15, and both failed on
the outline goal alone, the item that ``signoff/pending`` lists:

::

    tc_slice
    PASS  mutants      all 86.667 % (at least 85), 26 of 30 caught
                       control 80 % (at least 70), 16 of 20 caught
    PASS  drc          3 of 3 items passed, 322 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS tc_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

    mooreite_tc
    PASS  drc          3 of 3 items passed, 725 s
    FAIL  goals        3 of 4 items passed, 0 s
          fail outline_area_um2: 7.4909e+06 (at most 7e+06)
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL mooreite_tc (not signed off): 30 passed; failed: goals;
                 not applicable: frozen, rebuilt, faults

    mooreite_tc_eco
    PASS  frozen       7 of 7 items passed, 245 s
    PASS  drc          3 of 3 items passed, 756 s
    PASS  mutants      all 93.333 % (28 of 30 caught); control 90 % (18 of 20)
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  goals        5 of 6 items passed, 0 s
          cells_moved 0 (at most 0); cells_added 1011 (at most 1400)
          fail outline_area_um2: 7.4909e+06 (at most 7e+06)
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL mooreite_tc_eco (not signed off): 31 passed; failed: goals;
                 not applicable: rebuilt, faults

14 Whole sign-off at the release commit 699a5f4
===============================================

Commit 699a5f4 differs from 3afc776 in the hand-off target (the top's
views from the ECO's database) and in one comment of the ECO's patch stage.
``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran again
from an empty build folder on a clean checkout of it, with the strict
antenna readings of the run record Stricter antenna reading, Section 7, and
a CI run alongside, and took 82 minutes: 7 for the flow of both levels and
the ECO, 11 for the slice's sign-off, 31 for the top's, 32 for the ECO's
and 2 for the project checks. The flow gave the same DEFs, GDS and ECO
netlist as in Section 12 (slice a2021a53… / b43416ec…, top e93bbd0e… /
d46def27…, ECO 006c8f5c… / 46f9ed4d…, ECO netlist de34c6aa…). The verdicts
were those of Section 12, and every figure of the three reports was the
same but the bench's simulation time; ``--record`` wrote ``runs/signoff.csv``
with the same content:

::

    SIGNOFF PASS tc_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN mooreite_tc (not signed off): 29 passed; open: goals;
                 not applicable: frozen, rebuilt, faults, record
    SIGNOFF OPEN mooreite_tc_eco (not signed off): 30 passed; open: goals;
                 not applicable: rebuilt, faults, record

Every project check passed on the files that sign-off wrote, with the
figures of Section 12, the scan flush of the ECO's netlist again found
chain 16 at 949 and chain 20 at 404 flip-flops, every planted fault failed
as it must, and ``make signoff`` exited 0.

15 Release runs at the release commit 699a5f4
=============================================

The release runs of Section 13 were made again on the build of Section 14,
one after another, each with its own output folder, from the same checkout
of commit 699a5f4, with a CI run alongside for their first 30 minutes. The
verdicts and items were those of Section 13: the slice passed in 9 minutes
(26 of 30 and 16 of 20 mutants caught by the block-level testbench), and
the top of run 98 and the ECO's top each failed on the outline goal alone
after 15 minutes:

::

    SIGNOFF PASS tc_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL mooreite_tc (not signed off): 30 passed; failed: goals;
                 not applicable: frozen, rebuilt, faults
    SIGNOFF FAIL mooreite_tc_eco (not signed off): 31 passed; failed: goals;
                 not applicable: rebuilt, faults

``make handoff THREADS=4`` then built every view of release 1.1 from the
same build at commit d4fb5fa in 61 s and passed its own checks, with the
same 37 files by SHA-256 as in Section 12, and ``make handoff-faults``
passed.

16 Whole sign-off of the status path ECO, run 124, SIGNOFF OPEN
===============================================================

The slice and the status path ECO's top were signed off whole, one after
the other, in one build folder at commit 3be8f72: the slice of run 96
(``signoff run signoff/tc_slice.toml -j 8``, 26 minutes) and then the ECO's
top of run 124 (``signoff run signoff/mooreite_tc_eco2.toml -j 8
--record``, 75 minutes, of which DRC took 70). The build held the layouts
that ``make flow mooreite_tc_eco-flow mooreite_tc_eco2-flow THREADS=8``
gives at that commit. The slice passed every check, as in Section 14. The
ECO's top passed every check but the outline goal, which
``signoff/pending`` lists; its record wrote the level's first 21 rows of
``runs/signoff.csv``, so that check had nothing to compare:

::

    PASS  slack        36 of 36 items passed, 110 s
    PASS  lvs          11 of 11 items passed, 375 s
    PASS  drc          3 of 3 items passed, 1043 s
    SIGNOFF PASS tc_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  crossings    8 of 8 items passed, 96 s
    PASS  equiv        6 of 6 items passed, 210 s
    PASS  electrical   19 of 19 items passed, 237 s
    PASS  slack        45 of 45 items passed, 241 s
    PASS  frozen       7 of 7 items passed, 428 s
    PASS  bench        16 of 16 items passed, 896 s
    PASS  coverage     3 of 3 items passed, 1149 s
    PASS  ir           2 of 2 items passed, 1373 s
    PASS  routing      6 of 6 items passed, 1425 s
    PASS  gatesim      24 of 24 items passed, 1456 s
    PASS  lvs          10 of 10 items passed, 1469 s
            note: black boxes, not checked inside: tc_slice (passed in .../build/signoff/tc_slice/report.json)
    PASS  mutants      2 of 2 items passed, 1869 s
    PASS  drc          3 of 3 items passed, 4197 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        4 of 5 items passed, 0 s
            fail outline_area_um2: 7.4909e+06 (at most 7e+06) [open: ...]
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    figures: power_mw=365.35 period_ns=6.4516 setup_slack_ns=0.013969 hold_slack_ns=0.066238
    SIGNOFF OPEN mooreite_tc_eco2 (not signed off): 30 passed; open: goals; not applicable: rebuilt, faults, record

A rebuild of the three layouts from an empty build folder in a clean
clone of the same commit (``make flow mooreite_tc_eco-flow
mooreite_tc_eco2-flow THREADS=8``, beside the sign-off) gave the same final
DEF, netlist and GDS of run 124 by MD5.

The frozen figures of that run: 2,780 cells added, 944 removed, 0 moved
and 0 resized. The ECO's static drop is 1.251 % (15.0 mV), and the
worst setup slack by corner in the func mode is +0.013969 ns (slow),
+1.455721 ns (typical) and +2.192402 ns (fast).
