.. ============================================================================
.. signoff_excerpts.rst : lines of the sign-off runs in CI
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

The slice of the CI build of commit f25e9f9 (run 12) was signed off whole
with ``signoff run signoff/tc_slice.toml -j 4`` (22 minutes on 4 threads).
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
