.. ============================================================================
.. rtl_timing.rst : RTL fixes from placed timing, runs 5 and 6
.. ============================================================================

================================================
mooreite-tc: RTL fixes from timing, runs 5 and 6
================================================

1 Cause
=======

Placed timing of runs 2 and 4 named two RTL paths. In the slice,
``quad_valid`` reached the home's skid count and head stamp through eight
gates, although the design specification captures every slice input in a
register and the slice's input budget leaves 1.2 ns inside it. At the top,
the request network compared stamps modulo 1024 with a 13-gate carry chain,
about 1.86 ns of the 3.15 ns hub part of a lookup's path from a slice across
the strip to a bank.

2 Fix
=====

The home's skid now takes ``quad_*`` straight into an input register, with one
stored entry behind it, and ``quad_ready`` is computed as if every edge at
which it was high took a quad. The stamp compare is built from the top bits
and a four-level compare of the low nine bits. The new compare was proved
equal to the old one by a SAT miter and 10.3 million simulated vectors, both
of which failed on two planted differences. The bench passes unchanged, with
13-cycle hits and 2000 quads per 1,000 cycles.

3 Figures
=========

.. table:: Table 1. Before and after

   ==========================================  ==============  ==============
   Figure                                      Runs 2 and 4    Runs 5 and 6
   ==========================================  ==============  ==============
   Slice WNS, placed (ns)                      -0.161          -0.011
   Slice WNS, global route (ns)                -0.192          -0.177
   Top WNS, placed (ns)                        +0.074          +0.189
   Top WNS, global route (ns)                  -1.237          -0.859
   Top TNS, global route (ns)                  -116.8          -24.5
   Cut N, Metal3 and Metal5 track use          113 %, 96 %     106 %, 98 %
   Cells placed, all levels                    111,744         107,702
   ==========================================  ==============  ==============

The slice's worst path at global routing is now ``quad_v`` into its input
register, through a port buffer of drive 1 and about 0.15 pF of wire. The
top's worst paths are the return network, the status address and the AXI4
address table, which detour round the strip's congestion. Neither is an RTL
matter. Not run: clock tree, detailed routing, hold.
