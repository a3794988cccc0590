.. ============================================================================
.. top_recovered.rst : the recovered slice in the L of attempt 2, runs 96 to 98
.. ============================================================================

=====================================================================
mooreite-tc: The recovered slice in the L of attempt 2, runs 96 to 98
=====================================================================

1 Cause
=======

Outline attempt 4 missed (run record Outline attempt 4), so the strip
under the notch stays at 300 um, half the 600 um that the network region
needs in the long leg. The slice area recovery (run record Slice area
recovery) still shortens k there: with its halos, shared tie cells, repairs
on legal places and growth of 1.1521, the floorplan sizes the slice at
1,212.00 x 910.98 um against 1,222.56 x 926.10 um, and k falls by two steps
of 7.2 um from 1,238.4 to 1,224.0 um. The L falls from 7.668 to 7.491
mm\ :sup:`2`. Runs 96 to 98 build that slice and the top on it with the
committed settings.

2 Runs
======

The runs are listed below. Slack and hold are the flow's own, at the final
stage.

.. table:: Table 1. Runs 96 to 98

   =====  ===========  ==========================================  ==========  ========  ==================
   Run    Level        Change                                      WNS (ns)    Hold      Router violations
   =====  ===========  ==========================================  ==========  ========  ==================
   96     tc_slice     Slice area recovery, strip of 300 um        +0.021      +0.097    0
   96     mooreite_tc  Top on that slice, k = 1,224.0 um           -0.087      +0.097    1
   97     mooreite_tc  Buffers at slice outputs held, grid clear   +0.138      +0.102    0
                       of the channel
   98     mooreite_tc  Input port buffers held                     +0.151      +0.095    0
   =====  ===========  ==========================================  ==========  ========  ==================

The slice of run 96 uses 62.22 % of its core less SRAMs and halos (area
check, 0.3295 mm\ :sup:`2` of routed cells). The slices of runs 97 and 98
are those of run 96.

3 Run 96
========

The top missed setup by 0.087 ns at its ECO, and no round of the ECO
changed that. The worst path left slice 3 at ``bank_resp_texel[6]``, which
drove 0.363 pF at a slew of 0.949 ns into four gates of the return network,
and reached slice 3's ``resp_texel[6]`` through an ``sg13g2_a22oi_1`` that
drove 573 um of wire to an inverter at the pin::

    0.363    0.949    2.871    4.032 v u_slice3/bank_resp_texel[6] (tc_slice)
    0.170    2.210    1.720    7.502 ^ _28463_/Y (sg13g2_a22oi_1)
                                    -0.087   slack (VIOLATED)

The floorplan's stage had buffered 1,151 slice outputs of two loads or
more at the pin, but the repairs of detailed placement took out all but 78
(119 of 1,158 in run 79). A net that a slice output drives is held from the
diode stage on, so an unbuffered one keeps its whole length unrepaired. Run
97 holds those buffers, so that only the buffer's own net is left to the
later repairs, and the diodes fall from 3,689 in run 79 to 2,439.

The router also left one short of VDD and VSS on TopMetal1 at x = 1,220.9
to 1,223.1 um in the strip. With k = 1,224.0 um the core grid put a VSS
strap at x = 1,219.9 to 1,224.9 um, where the channel's VDD strap runs down
into the strip. Run 97 sets the upright straps so that x = k lies midway
between two of them, and the channel straps take the order in which neither
meets a core strap of the other net.

4 Runs 97 and 98
================

Run 97 ended at +0.138 ns with no router violation, but sign-off's
electrical check failed on one port::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: req2_u[42]

The setup repair of detailed placement had taken out that input's buffer.
Run 98 holds the top's 612 input buffers from the repairs, as it holds
those of the resets. Sign-off's slack, electrical and routing checks then
passed on run 98, with +0.165 ns of setup and +0.096 ns of hold at the top.
At global routing run 98 left no gcell edge short of tracks (1,716 tracks
of overflow on 1,496 edges), and the cuts read::

    cut W  Metal1 11.5 %  Metal3 57.2 %  Metal5 62.5 %
    cut E  Metal1 23.8 %  Metal3 75.9 %  Metal5 71.0 %
    cut N  Metal1 35.5 %  Metal3 69.6 %  Metal5 64.4 %
    cut H  Metal2 37.7 %  Metal4 51.8 %

5 Result
========

Run 98 is the layout that the flow builds. The slice of run 96 is 1,212.00
x 910.98 um, k is 1,224.0 um and the L 7.491 mm\ :sup:`2`, the best routed
outline so far, still 0.491 mm\ :sup:`2` over the target. Its whole
sign-off is recorded in the run record Sign-off report excerpts, Section 11.
