.. ============================================================================
.. slice_routing.rst : slice routability, runs 7 to 9 and 12
.. ============================================================================

==================================================
mooreite-tc: Slice routability, runs 7 to 9 and 12
==================================================

1 Cause
=======

Run 2 overflowed on 18% of the slice at global routing. Its congestion report
and a map drawn from it showed three places: the east ends of the bands
between the SRAMs (horizontal), the west channel and the band along the hub
edge (vertical and horizontal), and paths straight across the SRAMs, where no
vertical layer is free.

The placed database showed why. Global placement takes an SRAM for open
ground, so it put cells that share a net in bands on either side of an SRAM:
184 nets joined the hub-edge band to the band of data rows 0 and 1, and 114
more joined other pairs of bands. Each such net must go round the stack.
A first detailed routing estimate (``check_routability``) of run 2 left
30,898 violations.

2 Runs
======

Run 7 changed two things. Data rows 0 and 2, and rows 1 and 3, now face one
band each, since each such pair is written from the same half of a fill beat,
and one write data wire serves both SRAMs of a band (64 wires fewer per data
band). Soft placement blockages over the three upper bands keep global
placement out of them, and the capture registers are moved to their pins
after it. The share of the die over capacity fell from 18.2% to 8.1%, and the
bands of the data rows cleared.

What stayed had two causes. The bands' capacity was set by the Metal3 share
held back from global routing (0.5), not by the grid: a region adjustment
and bands without rows in their middle changed no capacity. And global
placement still put data-path cells in the open band along the hub edge,
under the SRAMs, and the router took those nets up the 2.8 um strip west of
the stack. Over half of the violations of a trial detailed routing of such a
placement lay in that corner, and the trial did not converge.

Run 8 therefore lowered the shares to 0.40, 0.15, 0.10 and 0.05 on Metal2 to
Metal5, blocked the hub-edge band for global placement too, and moved the
wiring channel from the west of the stack to between the stack and the logic
column, where every band ends. The SRAM output nets are kept from buffering
during placement, since timing-driven placement had put buffers between a
pin and its capture register and the register was then left in the wrong
band (-1.06 ns at global routing). The estimate then said that the slice will
route (4,044 violations, 1.5 a net), and a trial detailed routing was clean
in 53 s.

Run 9 is run 8 on the present RTL with the new stages: clock tree, global
routing, detailed routing with repair on extracted wires, antenna check and
repair, fill and a final check. The lines below are from its logs.

::

    [INFO CTS-0901]  Latency 1373.2 - 1567.9 ps, skew 194.7 ps, largest slew at a register 84.9 ps
    router violations after detail_route: 0
    antenna violations: 0
    timing final: worst setup slack 0.024 ns, total negative 0.000 ns,
                  worst hold slack 0.100 ns, total negative 0.000 ns

The figures before and after are listed below. Overflow is the layout tool's share of
the die that asks for more than detailed routing can fill; congested gcells
are those in the congestion report.

.. table:: Table 1. Slice runs

   ======  ===========  ==========  ==========  =========  ==========  ============
   Run     Overflow     Congested   Estimate    WNS (ns)   Hold (ns)   Router DRC
                        gcells      of DRC
   ======  ===========  ==========  ==========  =========  ==========  ============
   2       18.2 %       8,417       30,898      -0.192     not run     not run
   7       8.1 %        4,079       not run     -0.191     not run     not run
   8       9 %          951         4,044       -0.179     not run     0 (trial)
   9       9 %          746         not run     +0.024     +0.100      0
   12      10 %         1,038       not run     +0.020     +0.102      0
   ======  ===========  ==========  ==========  =========  ==========  ============

WNS of runs 2, 7 and 8 is at global routing with ideal clocks, and that of
run 9 at the final stage on extracted wires with the clock tree. Runs 7 and 8
ran on the RTL of run 2 in a scratch copy, run 9 on the RTL of run 5 in the
project's build. The die stays 1236 x 907 um, at 61.5% of the core less the
SRAMs and halos.

Sign-off's own timing (``--only`` slack, clocks, electrical, routing,
antenna, placement, grid and macros) passed every check of run 9 but slack:
setup missed by 0.138 ns at the slow corner on 139 endpoints (7.97 ns in
all), and hold met by 0.049 ns. The worst paths ran from ``quad_u`` and
``quad_v`` into the home's input register through a port buffer of drive 1
with 114 fF of wire, and the flow's own extraction had read them 0.16 ns
better. Run 12 gives the slice's inputs port buffers of drive 4 and has the
repair after routing aim 0.10 ns further. Sign-off then read setup -0.047 ns
on 11 endpoints (0.27 ns in all), from the window SRAMs' capture registers
to the splitter, and hold +0.055 ns.

3 Trials that failed
====================

- Hub pins on every other track, which put a third of them west of the
  logic column under the hub-edge band, left 29,929 estimated violations
  against 21,494 with the pins under the column, because the band cannot
  carry their wires east.
- Capture registers held at their pins during global placement drew their
  loads into the band below, beyond the SRAM (35,323 estimated violations).
- SRAM clock pins taken off the clock while the tree was built, then joined
  to the nearest register leaf, came to 2.4 ns of latency and -1.34 ns of
  setup slack. Built with the registers, the SRAMs are among the earliest
  sinks of the tree (1.29 ns at the slow corner, registers up to 1.69 ns).

4 Clock tree
============

The tree is built with buffers of strength 2 to 16, eight sinks at most to
a leaf, and a bound of 0.15 ns on skew, which the builder met with 0.19 ns by
its own count. At the slow corner the clock reaches the
register and SRAM clock pins between 1.18 and 1.69 ns after the slice's clock
pin, within the 2.0 ns budget. Hold is repaired to 0.1 ns of margin, which
the SRAMs' inputs need at the fast corner.

5 Open items
============

The remaining overflow lies at the foot of the logic column, where 1,169 hub
pins leave the south edge over about 430 um, and the router still closes it.
Setup slack at global routing reads -0.482 ns and hold -0.090 ns. Both are
met on extracted wires, by the repair in the detailed routing stage, and the
last paths to close are hub outputs (``bank_resp_texel``, ``result_texel``).
On the RTL of run 2 the input ``quad_valid`` reached the enable of a clock
gate through several gates and missed by 0.27 ns, which the RTL of run 5
removes. Not run: sign-off's own
timing, DRC and LVS, the GDS, and antenna diodes at the slice's pins for the
top's wires.
