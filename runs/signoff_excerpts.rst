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

Not run: gate simulation, equivalence and structure in sign-off, crossings,
every layout, deck and timing check after routing, power, drop and goals.
