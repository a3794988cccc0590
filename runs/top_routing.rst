.. ============================================================================
.. top_routing.rst : top strip, clock tree and routing, runs 20-38
.. ============================================================================

==============================================================
mooreite-tc: Top strip, clock tree and routing, runs 20 to 38
==============================================================

1 Cause
=======

Run 20 is the top of run 13 with the new stages: a clock tree, antenna
diodes at the gates that slices drive, repair on the global routes, and the
slice's timing views of its routed layout, whose arcs hold its clock tree.
Its global routing overflowed on 12% of the die (19,792 congestion areas),
and setup at global routing read -2.032 ns (TNS -1,056.6 ns). The worst path
ran from slice 2's bank to slice 0's home, clocked 0.8 ns late at slice 2
because the clock wire to its pin was led round the congestion.

Three causes were read from the congestion report, a map drawn from it, the
wires that cross the strip at global routing and the placed cells.

- The strip carried more wires than its tracks. At x = 1,500 um in run 13,
  3,155 nets crossed the strip on Metal3 and Metal5, against 3,352 tracks
  and 3,017 after the 10% held back. The network cells lay evenly over the
  whole network region (about 30% of its area everywhere), so their own
  wires ran along the strip, and with the network pins of slices 0 and 1 at
  x = k and those of slices 2 and 3 at x = 2k the return network's
  bisection of about 1,400 wires crossed it as well.
- Regions are fences for every cell that is not a member. Each buffer,
  repeater, port buffer and clock buffer added after global placement was
  legalized outside the hub block and the network region. Repeaters piled up
  along the hub block's north edge (a band of vertical overflow the width of
  the block, 3,722 of its nets from hub block cells to such buffers), the
  port buffers of ``ret2_texel`` and ``ret3_texel`` stood above the hub
  block, far from their pins, and wires across the network region got no
  repeater inside it.
- Repeaters legalized into the channel between slices 2 and 3, 200 um below
  the strip, drew their wires straight through slice 2, where global
  routing has no capacity.

The TopMetal1 straps add to the first cause. Their via stacks to the rails,
every 50 um, cut a gcell column's horizontal capacity from 30.3 to 26.4
tracks, and the overflow of runs 13 and 20 lies in stripes on those columns.
This was not changed.

The loss from -0.859 ns (run 6) to -1.140 ns (run 10) was not traced to its
own cause. At run 13 the worst paths were nets that global routing had led
round the congested west end of the network region, one with a gate of
drive 1 into 0.144 pF and a slew of 2.15 ns, and the flow had no repair after
global routing.

2 Fixes to the strip
====================

Run 21 places slice 1 in orientation N. The network groups of slices 1, 2
and 3 then lie within 600 um of each other west of the notch's inner corner,
and only slice 0's network group runs along the strip. Run 22 sizes the
network region from its cells (synthesized area over 0.45 of the region),
so that it ends at the corner keep-out and reaches west only as far as its
cells need, and keeps cells out of the channels. Run 23 removes the regions
once global placement has used them, before any buffer is added. Run 25
lowers the region's density to 0.30, since the cells grew by about a third
through repair, and keeps a 20 um band in front of every slice's hub pins
free of cells, since those pins take every vertical track of Metal2 and
Metal4 along their span.

The figures are listed below, from the flow's global routing reports. Slack
is at global routing behind the clock tree at the slow corner.

.. table:: Table 1. Strip runs

   ======  ===========  ==========  ============  =============  =============
   Run     WNS (ns)     TNS (ns)    Congestion    Cut W, M3      Cut N, M3
                                    areas         and M5 (%)     and M5 (%)
   ======  ===========  ==========  ============  =============  =============
   13      -1.328       -42.6       10,697        81, 74         73, 75
   20      -2.032       -1,056.6    19,792        87, 82         79, 82
   21      -1.133       -239.2      19,480        82, 72         85, 87
   22      -1.667       -21.6       10,029        59, 59         81, 84
   23      +0.033       0.0         6,038         58, 60         71, 74
   25      -0.104       -0.2        2,877         58, 61         71, 74
   ======  ===========  ==========  ============  =============  =============

Run 24, the detailed routing of run 23, was stopped after eight iterations
with 20,158 violations, most of them at slice 2's network pins. Run 26, that
of run 25, converged to the 394 markers of Section 3.

3 Routing to the final stage
============================

Every one of the 394 markers of run 26 was a notch pin touching the
obstruction over the notch, which the router counts as a short. Run 27
starts that obstruction 0.22 um from the edges that carry pins, on the pin
layers, and reached the final stage with no router violation and no antenna
violation. Its ECO round took setup from -0.101 ns to +0.033 ns on the
ECO's own extraction. Sign-off found two electrical faults (Section 5),
which runs 28 to 33 address.

- Run 28 kept the nets from the inputs to their port buffers from repair,
  since a repair had taken out the buffer of ``cfg_rst_n``. Those nets then
  kept antenna violations that only routing mends (46 after repair), and the
  ECO, from -0.288 ns (TNS -33.7 ns), inserted 6,263 buffers that the router
  could not route round the locked cells.
- Run 29 keeps only the two reset buffers, and had the diodes stage cut every
  wire over 800 um. The 3,516 buffers that this took slowed the wires (the
  repair's own advice is 1.47 mm) and the router gave up at 7,623
  violations. Run 30 cut wires over 1.5 mm only and still left a slice
  output over its load limit.
- Run 31 repairs every net before the diodes with 40% of the load limit in
  hand, and has the repair on the routed wires read the kit's via
  resistances with a margin of 0.15 ns. It routed clean, with 0.116 ns left
  for the ECO to close, but the ECO's buffering pass put 2,927 buffers on the
  hub's long wires for 21 ends 0.04 ns short, and its routing failed. Run 32
  repeated it at the usual price of area, with the same result.
- Run 33 limits the top's ECO to steps that change a few cells at a time.

Run 33 routed to the final stage with no router violation, at -0.033 ns of
setup and +0.100 ns of hold on the ECO's extraction. Run 34 raised the
margin of the repair on the routed wires to 0.30 ns to cover the slow
corner's capacitance scale; the repair ended 0.05 ns short of it on its own
reading, and the ECO read -0.33 ns. The margin went back to 0.15 ns.

4 Clock tree
============

The tree of ``clk`` takes the slices' clock pins as sinks with the
insertion delay of their timing views (1.34 to 1.83 ns at the slow corner,
by input slew), so the hub registers are clocked about as late as the
slices' own. ``cfg_clk`` is then delayed at its root by a chain of
``sg13g2_buf_2`` (10 to 16 buffers in these runs) until the mean arrival at
its registers reaches that of ``clk`` at the hub registers. The arrivals of
run 27 are listed below, on the flow's extraction at the slow corner with
the late derate.

.. table:: Table 3. Clock arrival, run 27

   ======================================  ==========================
   Sinks                                   Arrival (ns)
   ======================================  ==========================
   Clock pins of slices 0 to 3             1.146 to 1.181
   ``clk`` hub registers (3,737)           2.625 to 2.787, mean 2.714
   ``cfg_clk`` registers (345)             2.643 to 2.674, mean 2.662
   ======================================  ==========================

5 Sign-off of run 27
====================

``signoff run`` with ``--only slack,clocks,electrical,routing,antenna`` on a
copy of the configuration that names the files of this build gave the lines
below. The clocks check read a mean ``clk`` arrival of 2.703 ns, skew of
0.173 ns and port skew of 0.089 ns.

::

    PASS  antenna      1 of 1 items passed, 78 s
    FAIL  electrical   16 of 19 items passed, 188 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_slice3/result_texel[89] 302.5 fF (at most 300)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: cfg_rst_n
    PASS  slack        45 of 45 items passed, 188 s
            note: timed by the project's Liberty views as given, not flat: tc_slice
    PASS  routing      6 of 6 items passed, 188 s
    PASS  clocks       16 of 16 items passed, 327 s
    figures: setup_slack_ns=0.029432 hold_slack_ns=0.084068

The capacitance miss is a net from a slice output that the diodes stage had
kept from repair at its placed length. Port buffering had placed a buffer on
``cfg_rst_n`` that a later repair took out.

6 Runs 35 to 37
===============

Run 35 is the flow of runs 33 and 34 with the repair margin of 0.15 ns,
built at 8 threads from the slice of run 44. Its routed repair ended at
+0.122 ns on its own extraction; the ECO read -0.157 ns (TNS -3.81 ns) on
the kit's via resistances and the slow corner's capacitance scale. The
ECO's few-cell repair resized 216 cells and added 26 hold buffers, and the
incremental global routing of their 380 nets left an overflow of 644 tracks
at the crowded corner west of the notch (x = 2,000 to 2,500 um, y = 900 to
1,100 um, in front of slice 2's network pins), where global routing already
asked 152% of what detailed routing can fill. The router ended its call at
622 violations there, and extraction refused the shorts.

Run 36 gave the ECO's router further calls of up to 900 s each while
violations remained. The count fell from 611 to 20 and stayed there, and
extraction again refused the layout.

Run 37 has the routed repair of ``detail_route`` extract with the rules'
capacitance scaled to the slow corner, as sign-off reads it, so that it
repairs what the ECO would have found. It read -0.079 ns after routing, made
four rounds and undid two, whose routing left violations round the changed
cells, and ended 100 ends short at -0.170 ns on that reading (+0.049 ns on
nominal capacitance). The ECO then read -0.163 ns, changed few cells, routed
clean and ended at -0.159 ns (TNS -4.56 ns), hold +0.095 ns, with no router
or antenna violation. The scaled reading gained nothing over run 35 (-0.157
ns before the ECO) but lets the ECO route. Run 37 is the flow's top.

The worst paths of run 37 run from a slice's outputs through the hub's
networks to another slice's inputs, whose last gate drives a long wire into
the crowded corner (``u_slice2/lookup_stamp[1]`` to ``u_slice2/bank_line[3]``,
0.77 ns in its last ``sg13g2_nand2_2``). The same corner holds the
repairs that the router could not take. Thirteen slice outputs were over
their load or slew limits after the repair, by up to 20% (``u_slice2/
result_texel[18]``), since those nets keep their buffers from the diodes
stage on.

7 Run 38
========

The crowding that stops the repairs of run 37 lies in the strip in front of
slice 2's network pins, where global routing asked up to 152% of what
detailed routing can fill and the routed repair's rounds were undone. The
network region's cells sat there at 30% of the region's area, and the band
kept free of cells before each slice's hub pins was 20 um deep. Run 38
lowers the region's density to 0.25, so that its cells spread further west,
and deepens the band to 40 um, leaving the pins' escape routes more room.

At global routing the tightest area fell from 152% to 139% of what detailed
routing can fill, the tracks over 115% from 10,360 to 6,799, and the setup
TNS behind the tree from -9.21 ns to -0.78 ns (WNS -0.455 to -0.417 ns); cut
N holds 73% of its Metal3 and Metal5 tracks. The routed repair at the slow
corner's capacitance then kept three rounds and reached +0.158 ns on its
own reading with no pin over its slew or load limit. The ECO read -0.142 ns
(TNS -1.18 ns) before its repair and +0.023 ns after two rounds, hold
+0.089 ns, with no router or antenna violation. Flat timing on the flow's
extraction passes at both corners in both modes: setup +0.022 ns at the
slow corner and hold +0.063 ns at the fast corner, with no crossing path
within the slices' budgets failing flat. The top's tree reaches the slices'
clock pins at up to 1.203 ns, and each slice's tree its registers and SRAMs
up to 1.539 ns behind its pin, so the latest flat arrival is 2.810 ns, at a
hub register. ``cfg_clk`` takes 12 root buffers (2.816 ns against 2.829 ns
of ``clk`` at the hub registers), and 3,640 diodes stand at the gates that
slices drive.

8 Open items
============

Runs 27 to 34 used the views of one slice build of their time, not the
slice that a clean checkout builds; runs 35 to 38 use the slice of run 44,
which a clean checkout builds bit for bit. The TopMetal1 via stacks still
take 13% of a strap column's horizontal tracks in the network region. A gate
that a repair adds behind the diodes stage on a net that a slice drives gets
no diode, so those nets are kept from repair after that stage.
