.. ============================================================================
.. eco_pins.rst : run record of the slice pin buffers, runs 115 to 124
.. ============================================================================

==========================================================
mooreite-tc: Slice Pin Budgets at the Top, Runs 115 to 124
==========================================================

1 Cause
=======

The slice is signed off with 0.1 pF on every output and ``sg13g2_buf_4``
driving every input (Floorplan and Budgets, Table 17). On run 110 the top
drives slice outputs with up to 0.572 pF and slice inputs with transitions
of up to 1.5 ns, mostly from ``sg13g2_inv_1``, ``inv_2``, ``buf_1`` and
``buf_2`` at the far end of the hub strip. The slice's own part of a
crossing path was over its budget at 724 pins of run 110 and 729 of run 113
(func mode, slow corner, setup, worst ``u_slice2/result_texel[117]``
-0.459 ns). Of the 729, 470 were outputs, 387 of them in the result group,
and nearly all drove more than 0.15 pF. The 259 inputs were those with
transitions above about 0.8 ns.

Run 114 put a buffer at every slice data pin and did not route (run record
Status Path ECO). Each slice's hub pins take every vertical track of Metal2
and Metal4 along their span, and the strip is kept free of cells for 40 um
in front of them, so a buffer cannot stand at its pin.

2 Mend
======

The stage ``pins`` of the status path ECO (``flow/eco_pins.tcl``, settings
in ``flow/settings/mooreite_tc_eco2.tcl``) takes each slice pin's least
margin against its budget from the flat check of run 110 (``make
build/mooreite_tc_eco2/pin_margins.csv``, written by
``checks/flat_budgets.py --pins``). A pin whose margin is below the guard
gets a buffer past the free strip. Behind an output stands
``sg13g2_buf_8``, with a diode at its input as every gate that a slice
drives has, 100 um from its pin along the way to the net's far end but
within the x range of the slice's pins. In front of an input stands
``sg13g2_buf_4``, the budgets' own driving cell, straight in front of the
pin. Only the new cells are placed, and the changed nets are routed again.

The router moves neighbouring wires as well, so one list is not enough. The
stage extracts the wires after each round and follows every pin's margin
through the change of the slice's part in its timing view: the arrival at
an output, or the required time at an input, against the slice's clock pin.
A later round buffers the pins that fell below the guard, places a buffer
whose wire to its pin took a detour straight in front of the pin, and
buffers the weakest stage of each top path that misses setup: a gate that
drives a wire of 0.03 pF or more gets a buffer behind it, and a buffer, an
inverter or a held cell that drives 0.3 pF or more a repeater halfway to
the path's own load. The estimate followed the flat check to within 7 ps in
run 118 (``u_slice1/result_texel[6]``, -0.304 ns estimated, -0.297 ns
flat).

The timing ECO that follows holds every frozen cell, so a path of frozen
cells that still misses setup can change only at the ECO's own cells. The
stage ``last`` (``flow/eco_last.tcl``) takes the paths that miss after the
timing ECO. An input's pin buffer on such a path whose input wire carries
0.1 pF or more moves halfway along that wire toward its driver, as
``sg13g2_buf_8``, and a new end buffer of the clock tree on a net that
clocks such a path moves beside that net's driver, so that its wire delays
only its own sinks. A change whose path loses slack
goes back. The stage also moves the new loads of a port that has a buffer
behind that buffer, and buffers the nets within 3 % of their load limit,
since sign-off's extraction reads a little more than the flow's.

3 Runs
======

Each run changed the stage for the cause found in the run before it. The
slack is the flow's after the final stage, on its own extraction, and the
pins and paths are those of the flat check (func mode, slow corner).

.. table:: Table 1. Runs of the slice pin buffers

   ====  ===========================================  =======  ========  ======  ======  ===========
   Run   Change                                       Buffers  WNS (ns)  Pins    Flat    DRC
                                                                         over    misses
   ====  ===========================================  =======  ========  ======  ======  ===========
   113   None (status path ECO)                       none     -0.166    729     0       0
   115   One list, guard 0.05 ns, before the timing   1,113    -0.506    5       14      0
         ECO
   116   Run 115 with the timing ECO's full repair    2,452    -0.069    7       5       0
   117   Rounds after the timing ECO                  --       --        --      --      stopped
   118   Rounds before the timing ECO                 1,189    -0.111    6       3       0
   119   Repeaters, buffers placed again, guard       1,476    -0.190    0       9       0
         0.08 ns
   120   Repeaters for one load, only ends that       --       --        --      --      67 shorts
         miss
   121   Run 120, buffers within the pin span         1,463    -0.142    1       15      0
   122   Repeaters for the path's load, past pin      1,468    -0.225    --      --      0
         buffers
   123   Input buffers at their pins, repeaters       1,449    -0.039    0       6       0
         from 0.3 pF, stage last
   124   Stage last: pin buffers of missing paths     1,449    +0.002    0       0       0
         halfway along their wires
   ====  ===========================================  =======  ========  ======  ======  ===========

Run 115 buffered 587 outputs and 526 inputs. Detailed routing of the 2,133
changed nets started at 15,108 violations and ended at 0 after 18 minutes.
The buffers stood a mean 112 um from their pins, 213 um at most, and the
buffered outputs drove 0.063 pF (median). Five pins stayed over budget:
three unbuffered ones whose wires the router lengthened (margins of +0.065
to +0.095 ns fell by 0.12 to 0.16 ns), and two buffered ones at the west
end of slice 1's and slice 2's pin spans, whose wires to their buffers took
a detour of about 1 mm (0.23 and 0.25 pF). The timing ECO, which changes
only a few cells at a time at the top, left -0.506 ns, at the input
``u_slice2/resp_texel[22]`` behind an ``sg13g2_a22oi_1`` whose wire the
router had taken from 0.104 to 0.151 pF.

Run 116 ran the timing ECO on run 115's stage with its full repair, outside
the build. It added 1,339 buffers and routed clean, but setup stayed at
-0.069 ns, and seven pins were over budget, ``u_slice1/result_texel[78]``
from +0.211 to -0.281 ns.

Run 117 put the rounds after the timing ECO. Its second round stopped on a
buffer that the flow holds (a block output buffer), and its margins were
wrong for a pin that the timing ECO had buffered after the flat check of
run 110, so the stage moved before the timing ECO again.

Run 118 buffered 1,164 pins in three rounds (1,113, 48 and 3) and 25
stages, and routed clean. Six pins stayed over budget: five buffered pins
with detoured wires at the west ends of slice 1's and slice 2's pin spans
(0.15 to 0.28 pF), and one unbuffered input that the timing ECO's reroute
took to -0.012 ns. The reset path into ``u_slice1/rst_n`` ended at -0.111
ns, after three buffers that the rounds had put behind buffers of the reset
tree, and ``u_stamp.window_full`` at -0.042 ns behind a held block output
buffer that drives 0.515 pF, on which the stage put nothing.

Run 119 gives a buffer or inverter, and a held cell, a repeater halfway
along its wire in place of a buffer behind it, places a detoured pin buffer
again straight in front of its pin, and raises the guard to 0.08 ns for the
timing ECO that follows. Its rounds buffered 1,387, 44 and 8 pins, placed 13
pin buffers again, and buffered 37 stages. The estimated least margin went
from -0.459 to +0.067 ns, and the flat check finds no slice pin over its
budget, the least margin +0.045 ns (``u_slice3/resp_texel[23]``). The
router left 0 violations and the antenna check 0. Setup ends at -0.190 ns
(TNS -0.563 ns), hold at +0.072 ns, and the flat check's worst hold slack
is +0.068 ns at the fast corner.

::

   eco pins: round 1: least pin margin -0.459 ns (u_slice2/result_texel[117]), 1387 pins below the guard unbuffered, setup -0.521 ns at 10 ends
   eco pins: round 2: least pin margin -0.307 ns (u_slice2/result_texel[63]), 44 pins below the guard unbuffered, setup -0.346 ns at 17 ends
   eco pins: round 3: least pin margin -0.266 ns (u_slice2/result_texel[89]), 8 pins below the guard unbuffered, setup -0.171 ns at 10 ends
   eco pins: round 4: least pin margin 0.067 ns (u_slice3/fill_data[117]), 0 pins below the guard unbuffered, setup -0.186 ns at 9 ends
   FLAT PASS pins/func_slow/setup 0 slice pins at which the slice's own part of a crossing path is over its budget
   FLAT FAIL setup/func_slow -0.190 ns worst flat slack

A sign-off run of three checks on run 119 (``signoff run
signoff/mooreite_tc_eco2.toml --only crossings,frozen,slack -j 4``)
passed the crossing check, the first run of the level's crossing
declarations (8 of 8 items), and the frozen check (7 of 7, no frozen cell
moved), and failed slack on setup alone:

::

   PASS  crossings    8 of 8 items passed, 46 s
   PASS  frozen       7 of 7 items passed, 120 s
   FAIL  slack        44 of 45 items passed, 208 s
           fail setup/func/slow_1p08V_125C: -0.17795 ns (at least 0), u_core_reset.stage2$_DFF_PN0_/Q to u_slice1/rst_n; 6 of 10136 endpoints miss, by 0.3439 ns in all
   figures: period_ns=6.4516 setup_slack_ns=-0.17795 hold_slack_ns=0.066261

On run 119 the netlist is proved equal to the RTL with both patches
(``make equiv-mooreite_tc_eco2``: EQUIVALENT), the layout rules pass
(``make rules-mooreite_tc_eco2``), the scan flush through every chain and
the reset checks on the RTL and the netlist pass (``make gate-tests-eco2``),
and the frozen exceptions file is current (``make eco2-except``). The flow
check (``make clean-mooreite_tc_eco2``) passes every item but setup.

The setup misses are on the reset path into ``u_slice1/rst_n`` (-0.190
ns) and on slice 0's ``bank_line`` inputs from slice 2's ``lookup_stamp``
(-0.091 to -0.033 ns). The first round buffered the reset tree's
``fanout14816`` for an end that met setup within the margin (+0.016 ns),
and each later round added a repeater to the reset tree, which took the
end to -0.190 ns. The repeater behind the held ``block_output12887``, on a
net of several loads, took ``u_slice0/bank_line[12]`` from 0.000 to -0.130
ns, and the repeaters of round 3 did not win that back. Halfway to the mean
of several loads a repeater only adds a stage.

Run 120 keeps repeaters to nets of one load and repairs only ends that
miss setup (``runs/eco_pins_trial120.patch``, generated, on the script of
run 119). Its first round buffered 1,387 pins and 7 stages, and detailed
routing ended with 53 violations after the router's time-bounded further
calls, while a clean build of the other levels shared the machine's cores.
The extraction then stopped on 67 shorts. The same run again on the idle
machine stalled the same way, at 584 violations in its further calls
(402 shorts), nearly all within x = 2,040 to 2,080 um and y = 900 to 960
um, at the west end of slice 2's pin span, among the wires of pin buffers.
It was stopped there, so the run has no figures. Run 119 routed the same
corner clean, and the flow builds it.

Run 121 keeps run 120's repair rules and places each output's buffer
within the x range of its slice's pins, so that the buffers of the pins at
the ends of a span no longer crowd the corner beyond it. It also runs on the
RTL patch in which ``pushed`` has no reset (testbench patch README, Section
7). Its rounds buffered 1,387, 52 and 5 pins and 19 stages, and the router
left 0 violations. The flow ends at -0.142 ns (TNS -0.473 ns). In the flat
check one pin is over its budget by 2 ps (``u_slice0/resp_texel[149]``,
an input left unbuffered at +0.095 ns, whose wire the timing ECO's reroute
lengthened). The misses are slice 0's ``bank_line`` inputs and the reset
path. On those inputs the last stage is a held inverter that drives about
0.18 pF to the pin buffer, whose own stub to the pin takes 0.04 to 0.05 pF
(0.38 to 0.72 ns through the pin buffer). The stage could not repair that
wire, because the pin buffer is a held load, and the repeaters of round 2
on wires of 0.05 to 0.12 pF each added 0.1 to 0.2 ns. The reset path's
launch clock arrives 78 ps later than in run 110: the patch's new end
buffer for ``u_status.rule_seen`` hangs on ``clknet_10_7_0_clk`` with a
long wire, and that net also drives the weak parent of the core reset's
leaf.

Run 122 gives the repeater the path's own load alone, lets a pin buffer be
that load, and sets 0.1 pF as the least wire worth a repeater. It ends at
-0.225 ns (TNS -1.132 ns): a repeater behind the held
``block_output12887``, on the path's branch of a net of four loads, added
0.227 ns, and the repeater on the 0.18 pF wire to a pin buffer lost 30 ps
against run 121. Its flat check was not run.

Run 123 places an input's buffer straight in front of its pin, where the
budget's driving cell stands, and sets the least wire worth a repeater to
0.3 pF, which no repeater of runs 119 to 122 drove. Its rounds buffered
1,387, 46 and 3 pins and 13 stages, at a mean of 102 um from their pins,
and the router left 0 violations. After the timing ECO it misses setup by
0.039 ns at three ends. The new stage ``last`` then moved
``eco2_clock_buffer_2`` beside the driver of ``clknet_10_7_0_clk``, which
mended the reset path. The pin buffers of the two ``bank_line`` paths left
had no room for ``sg13g2_buf_8`` in their rows. In earlier runs of the
stage on the same database, which grew them where the placer found room,
one path went from -0.039 ns to meeting setup and the other from -0.011 to
-0.097 ns, since the moved cell's wires were routed longer, and putting that
cell back left -0.163 ns. The stage therefore grows a pin buffer only where it
stands. A trial outside the build that let the 17 and 19 pin buffers round
each of the two make room ended at -0.131 ns, and is not kept.

::

   eco last: setup -0.039 ns (total -0.056 ns) at 3 ends before
   eco last: pin buffer eco2_pin_in33814 on the path to u_slice0/bank_line[6] has no room for sg13g2_buf_8 where it stands
   eco last: pin buffer eco2_pin_in33811 on the path to u_slice0/bank_line[12] has no room for sg13g2_buf_8 where it stands
   eco last: clock end buffer eco2_clock_buffer_2 beside the driver of clknet_10_7_0_clk, which clocks the path to u_slice1/rst_n
   eco last: setup -0.039 ns (total -0.050 ns), hold 0.071 ns after

The flat check of run 123 before the stage ``last`` finds no slice pin over
its budget, the least margin +0.046 ns (``u_slice1/quad_low[6]``), and six
flat misses, the worst -0.052 ns from ``u_slice3/scan_out[1]`` to the port
``scan_out[13]`` in the func mode, which the top's timing with the slice's
view does not show.

The whole sign-off of run 123 as it then stood (``make
signoff-mooreite_tc_eco2``, commit 2ae0a21's flow) passed 25 checks, among
them frozen, crossings, equiv, rtl, routing, antenna, ir, power, clocks and
gatesim, and failed three. Electrical found the status reset's
synchronizer and bypass mux on the ``cfg_rst_n`` port net beside its buffer
``rebuffer521``, where the patch had joined them, and ``rebuffer8122`` at
300.2 fF against 300 (the stage's own extraction gave 297.5 fF). Slack
missed by 0.0056 ns at ``u_slice0/bank_line[6]`` alone, and lvs stopped on
the slice, since no sign-off run of ``tc_slice`` stood in the build folder.
DRC was stopped after 75 minutes of its extra rules, and the checks after
it were not reached. The stage ``last`` then gained the port and load
repairs, which moved the three loads behind ``rebuffer521`` and added nine
load buffers, and left the flow's figures as they were (-0.039 ns, TNS
-0.050 ns at final, hold +0.071 ns, 0 router and antenna violations).
Sign-off's checks of that layout (``--only
electrical,slack,frozen,equiv,routing,antenna,crossings``, commit 5678802):

::

   PASS  equiv        6 of 6 items passed, 62 s
   PASS  crossings    8 of 8 items passed, 73 s
   PASS  antenna      1 of 1 items passed, 133 s
   PASS  frozen       7 of 7 items passed, 174 s
   PASS  electrical   19 of 19 items passed, 295 s
   FAIL  slack        44 of 45 items passed, 295 s
           fail setup/func/slow_1p08V_125C: -0.005559 ns (at least 0), u_slice3/lookup_stamp[2] to u_slice0/bank_line[6]; 1 of 10136 endpoints miss, by 0.005559 ns in all
   PASS  routing      6 of 6 items passed, 514 s
   figures: wire_length_um=8.8542e+06 period_ns=6.4516 setup_slack_ns=-0.005559 hold_slack_ns=0.066238

The flat check of that layout finds no slice pin over its budget in any
mode or corner, the least margin +0.046 ns (``u_slice1/quad_low[6]``), and
four flat misses, all into slice 0's ``bank_line[6]`` and ``bank_line[12]``
(worst -0.039 ns); the worst flat hold slack is +0.068 ns at the fast
corner.

On both ``bank_line`` paths a held inverter drove the whole wire from the
hub logic to the pin buffer: on ``bank_line[6]`` ``rebuffer18404``
(``sg13g2_inv_4``) drove 0.186 pF in 0.352 ns and gave the pin buffer a
0.321 ns edge, with which ``sg13g2_buf_4`` took 0.404 ns on 0.037 pF. Three
trials of the stage ``last`` on run 123's timing ECO database changed only
that wire:

- A repeater (``sg13g2_buf_8``) halfway along the held inverter's wire,
  outside the build: the repeater took 0.262 ns on 0.088 pF itself, and the
  paths went to -0.059 ns (``bank_line[6]``) and -0.044 ns
  (``bank_line[12]``) before it was taken out.
- ``sg13g2_buf_8`` in place of the pin buffer where it stood, in trials
  where a neighbouring buffer had moved: 0.43 to 0.49 ns through it, slower
  than ``sg13g2_buf_4``, since its larger input loads the same wire.
- The pin buffer moved halfway along the wire, as ``sg13g2_buf_4``:
  ``bank_line[6]`` went to +0.062 ns (0.213 ns through the inverter on
  0.079 pF, 0.372 ns through the buffer on 0.089 pF), and
  ``bank_line[12]`` to -0.031 ns, since on that path the held inverter has
  a fast edge and the buffer took 0.381 ns on 0.111 pF and 0.067 ns of wire
  to the pin. That buffer went back, and the flow ended at -0.016 ns, sign-off's slack at
  +0.0215 ns and the flat check at -0.015 ns into ``bank_line[12]``.

Run 124 moves such a pin buffer halfway along its wire as ``sg13g2_buf_8``,
which drives the half to the pin (commit 3be8f72). Both paths gain, no
change goes back, and the router and antenna checks leave 0 violations:

::

   eco last: setup -0.039 ns (total -0.056 ns) at 3 ends before
   eco last: port cfg_rst_n: 3 loads moved behind its buffer rebuffer521
   eco last: pin buffer eco2_pin_in33814 to sg13g2_buf_8 halfway along the 0.187 pF wire from rebuffer18404, on the path to u_slice0/bank_line[6], slack -0.039 ns
   eco last: pin buffer eco2_pin_in33811 to sg13g2_buf_8 halfway along the 0.178 pF wire from rebuffer18409, on the path to u_slice0/bank_line[12], slack -0.011 ns
   eco last: clock end buffer eco2_clock_buffer_2 beside the driver of clknet_10_7_0_clk, which clocks the path to u_slice1/rst_n
   eco last: setup 0.002 ns (total 0.000 ns), hold 0.071 ns after

The flat check of run 124 finds no miss and no slice pin over its budget in
any mode or corner. The worst flat setup slack is +0.001 ns, on the reset
path from ``u_core_reset.stage2`` into ``u_slice1/rst_n``; the least pin
margin stays +0.046 ns (``u_slice1/quad_low[6]``), and the two moved
buffers leave ``bank_line[6]`` at +0.089 ns and ``bank_line[12]`` at +0.118
ns (+0.111 and +0.138 ns in run 123). The worst flat hold slack is +0.068
ns at the fast corner. Sign-off's slack check on run 124 (``--only
slack,electrical``, before the commit that removed the pending row of run
123's miss) passes electrical and finds setup +0.013969 ns and hold
+0.066238 ns; its one failing item was that row, under which nothing
failed any more.

4 Open
======

- The whole sign-off of run 124 (Sign-off report excerpts, Section 16)
  gave SIGNOFF OPEN with the outline goal alone, which the level keeps from
  run 110. No item of the slice pin budgets is open.
- Flat setup on run 124 is +0.012 ns on sign-off's extraction and +0.001 ns
  on the flow's, and sign-off's setup slack +0.014 ns: a reroute of these
  nets can move them by a few hundredths of a nanosecond.
- The router's further calls are bounded in time, so a stage that needs
  them may not repeat exactly under another load.
