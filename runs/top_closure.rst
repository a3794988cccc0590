.. ============================================================================
.. top_closure.rst : top grid and setup closure, runs 68 to 73
.. ============================================================================

======================================================
mooreite-tc: Top grid and setup closure, runs 68 to 73
======================================================

1 Starting point
================

Run 68 is the flow of commit f0fb037 built again from an empty build
folder at 8 threads. The slice's final DEF has the SHA-1 of run 65
(4a3a85dc), and the top ends as run 66 did: -0.158 ns worst setup and
-1.098 ns total at the slow corner on the ECO's extraction, +0.089 ns
hold, no router violation. Two items kept the top open: sign-off's grid
check found VDD and VSS in two pieces, and 18 endpoints missed setup.

2 Grid
======

The channel between slices 0 and 1 is 9.6 um wide. The core grid's
TopMetal1 straps stop where the rows stop, and no row stands in the
channel, so the TopMetal2 straps over the top row crossed only the slices'
own TopMetal1 straps. They joined the rest of the grid only at their feed
points on the outline, which sign-off's grid check does not count.

The grid stage now draws one 2.2 um TopMetal1 strap of each net in the
channel, 1.7 um clear of each slice's abstract, from 100 um inside the
strip to the slices' north edge, with two TopVia2 cuts at every crossing
of a TopMetal2 strap of its own net (11 crossings for VDD, 10 for VSS).
On run 69, which has only this change, sign-off's grid check passed every
item but the stale pending row:

::

   FAIL  grid         7 of 8 items passed, 39 s
           fail pending/*: nothing fails under the pending row mooreite_tc:grid: remove the row

The new straps changed the placement, and run 69 ended at -0.252 ns
(-3.794 ns total), which the next change addresses.

3 Setup
=======

The worst paths of run 66 started at slice outputs that drove many loads
across the strip with no buffer. Slice 3's ``lookup_stamp[0]`` reached six
gates of the request network's arbiter over 1,070 um and 0.346 pF, with a
1.10 ns transition at the pin:

::

   12    0.346    1.103    3.065    4.166 ^ u_slice3/lookup_stamp[0] (tc_slice)
   ...
                                    -0.158   slack (VIOLATED)

The slice's timing view gives that output 2.26 ns behind its clock pin at
13 fF and 3.04 ns at 0.36 pF, so the pin itself cost about 0.75 ns. The
timing repair had left the net as it was through every stage. Most of the
18 failing ends started at such outputs (``lookup_stamp``, ``head_stamp``
and ``miss_entry``), and the others at the return network's switch
registers.

Each slice output with three or more loads now gets an ``sg13g2_buf_8`` at
its pin before electrical repair at detailed placement (116 outputs in
run 70). Table 1 gives the runs, with ``--`` where a run kept no figure.
Sign-off reads run 73 at +0.081 ns setup and +0.095 ns hold (Section 4).

.. table:: Table 1. Top before and after, slow corner

   ===  ==========================  ============  ==========  ===========  ========  =====================
   Run  Change                      Global route  Final WNS   Final TNS    Hold      Flat setup / hold
                                    WNS (ns)      (ns)        (ns)         (ns)      (ns)
   ===  ==========================  ============  ==========  ===========  ========  =====================
   68   as run 66                   -0.168        -0.158      -1.098       +0.089    -0.134 / -- (run 66)
   69   channel straps              --            -0.252      -3.794       +0.089    not run
   70   and buffers at slice pins   -0.448        +0.029      0.000        +0.094    +0.038 / +0.225
   71   and ECO buffers at outputs  --            +0.029      0.000        +0.094    --
   73   and notch reroute           -0.448        +0.062      0.000        +0.094    +0.068 / +0.050
   ===  ==========================  ============  ==========  ===========  ========  =====================

Run 70 reads -0.448 ns at global routing and +0.316 ns after the routed
repair on the flow's own extraction. Its ECO reads +0.012 ns before and
+0.029 ns after one round, on the kit's cut resistances with the
capacitance scaled as sign-off scales it. Global routing left 3 gcell
edges short of tracks, with cut N at 68.4 % of Metal3 and 71.5 % of Metal5,
and detailed routing 0 violations. The own flat timing check passed on run
70: no crossing path within the slice budgets fails flat, of 4,373 setup
and 4,492 hold paths. Run 70 was built twice at 8 threads from the same
files, once with a layout hook that only a setting left out could reach,
and both gave the same final DEF (SHA-1 1824dee8). A third build, which
let the repair on the global routes give long late nets wider wires, gave
the same DEF as well, so that setting was not kept.

4 Sign-off of run 70
====================

The whole sign-off of run 70 (slice as run 68) passed every check of the
slice but its record of figures and its mutant draw, and at the top failed
two checks besides the record:

::

   FAIL  electrical   17 of 19 items passed, 87 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_slice2/result_texel[70] 301.8 fF (at most 300)
   FAIL  routing      5 of 6 items passed, 408 s
           fail rules/Cut_Spacing/Via1: 1 in .../routing/violations.txt: m_axi_araddr[3] and obstruction: ...

The first is a slice output whose routed net, 1,282 um to its first
buffer, came to 301.8 fF. The diode stage had repaired it on estimated
wires with 40 % of the limit in hand, and the ECO's electrical repair
reported the limit still missed at that driver, since it does not buffer
a routed net for its load alone and cannot resize a block's output. The
ECO's first round now buffers every block output whose routed load at the
slow corner comes within 15 % of its limit in the slice's slow view, with
an antenna diode at the new buffer's input.

The second is a Via1 cut that the router dropped in the middle of a
notch pin, 0.265 um from the notch's south edge. The cut layer's rule for
a cut with three neighbours within 0.311 um asks 0.29 um, and sign-off
reads the notch itself as an obstruction on every layer, which counts as
such neighbours. The router saw only the floorplan's obstruction, which
stands 0.22 um beyond the edge, and its own check found no violation.

Run 71 moved the floorplan's obstruction on the cut layers to 0.30 um
beyond the edges, which sign-off does not read, and the marker stayed.
Run 72 let the via layers' obstruction reach 0.30 um into the die. That
changed global placement (-1.707 ns there against -1.519) and the top
ended at -0.152 ns, so it was not kept. The ECO's first round now blocks
Via1 to Via4 in a 0.30 um strip inside both notch edges and routes the
197 nets of the notch pins again (run 73), and the floorplan is that of
run 70 again.

Run 71 is the top with the buffers at loaded block outputs. The ECO
buffered 20 outputs, the largest at 0.301 pF of 0.300 (``result_texel[70]``)
and 0.541 of 0.600 (slice 3's ``head_stamp[9]``), and ended at +0.029 ns
setup and +0.094 ns hold with no router violation, as run 70 did.
Sign-off's electrical check then passed, and its routing check still
failed on the one Via1 cut. Run 73 adds the notch reroute to run 71 on the
floorplan of run 70. Its ECO ends at +0.062 ns setup and +0.094 ns hold
with no router violation.

Sign-off's electrical, routing and slack checks, run alone on run 73, pass
with +0.081 ns setup and +0.095 ns hold:

::

   PASS  electrical   19 of 19 items passed, 79 s
   PASS  slack        45 of 45 items passed, 79 s
   PASS  routing      6 of 6 items passed, 118 s
   figures: wire_length_um=8.73e+06 period_ns=6.4516 setup_slack_ns=0.081475 hold_slack_ns=0.095

Run 73 is the top that the flow builds. Its whole sign-off is in the run
record Sign-off report excerpts, Section 7.
