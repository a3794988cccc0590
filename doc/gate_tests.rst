.. ============================================================================
.. gate_tests.rst : scan flush and reset check of the netlists
.. ============================================================================

=================================
mooreite-tc: Gate-Level Tests
=================================

1 Design
========

Two short simulations judge what the sign-off command does not. The scan
flush shifts a pattern through every scan chain of the layout netlists and
measures each chain's length. The reset check runs the top from an unknown
state through both resets, at RTL and on the netlist, and requires every
control output to be known. Both run in the simulator in four states, from
unknown register and memory contents, with the kit's cell and SRAM models,
the SRAMs in their functional form and the cells without their timing
paths. Every run prints ``BENCH PASS`` or ``BENCH FAIL`` last, and the
simulator's exit status is nonzero on a failure. The files are listed below.

.. table:: Table 1. Files

   ===========================  ==================================================================
   File                         Contents
   ===========================  ==================================================================
   ``tc_scan_check.sv``         Chain stimulus, length measurement and verdict, for any chain count
   ``tc_slice_flush_tb.sv``     Slice netlist in scan shift, four chains
   ``mooreite_tc_flush_tb.sv``  Top netlist with the slice netlist in scan shift, 21 chains
   ``scan_lengths.py``          Expected lengths from the stitch reports, checked against the
                                netlists' flip-flops
   ``tc_reset_check_tb.sv``     Reset sequence and output checks of the top
   ``rewire_scan_in.py``        Fault case: netlist copy with one scan input re-wired
   ``remove_reset.py``          Fault case: RTL copy with one register's reset taken out
   ===========================  ==================================================================

The files are in ``tests/gate/``, and ``make gate-tests`` runs them.

2 Scan flush
============

2.1 Conditions
--------------

The chains are run as in the shift mode of the constraints. ``scan_en`` and
``test_mode`` are high, both resets are released, and ``clk`` and
``cfg_clk`` run in phase at 25 MHz. Every functional input is held low.
Each level is simulated from the netlist of its last layout stage. At the
top the slice's own netlist stands for each of the four ``tc_slice``
instances, so that chains 0 to 15 run through the slices as the interface
specification (Section 11) assigns them.

2.2 Measurement
---------------

Each chain's input gets its own pseudo-random bit stream. The output is
sampled at the falling edge of the clock, before the edge that shifts the
next input bit, so on a chain of L flip-flops the output at cycle t equals
the input sent at cycle t - L. The run lasts three times the longest
expected length plus 64 cycles. A chain's measured length is the smallest
delay at which every later output bit equals the input bit sent that many
cycles before. Delays up to twice the longest length are tried, so that at
least the longest length plus 64 bits are compared for each. A chain with
no such delay is reported broken, together with any other chain input that
its output follows. An unknown output bit never matches.

The expected lengths are read from the stitch report of each level's layout.
The report must give a length for every scan input, and the lengths must
add up to the number of flip-flops in the level's netlist, every one of
which must be a scan flip-flop. Slice s carries top chains 4s to 4s+3.

2.3 Results
-----------

Table 2 gives the lengths measured by ``make gate-tests`` on the slice's
final netlist of run 96 and on the top's final netlist of run 98 with that
slice netlist. Every chain matched its stitched length at both levels, and
the stitched lengths added up to the 3,133 flip-flops of the slice and the
3,862 of the hub. The shift took 2,416 cycles at the slice and 2,704 at the
top.

.. table:: Table 2. Measured chain lengths, runs 96 and 98

   ===========  ============  ========  ========  ======
   Level        Chains        Stitched  Measured  Result
   ===========  ============  ========  ========  ======
   tc_slice     0 to 2        783       783       Pass
   tc_slice     3             784       784       Pass
   mooreite_tc  4s to 4s+2    783       783       Pass
   mooreite_tc  4s+3          784       784       Pass
   mooreite_tc  16 to 18      879       879       Pass
   mooreite_tc  19            880       880       Pass
   mooreite_tc  20            345       345       Pass
   ===========  ============  ========  ========  ======

The netlists of run 79 had the same lengths. Earlier netlists had other
lengths, because the RTL has changed since. The
final netlists of slice run 68 and top run 73, measured by ``make signoff``,
had chains of 795 and 796 flip-flops in each slice, 967 and 968 in the hub
and 345 in chain 20 (3,183 flip-flops in the slice and 4,214 in the hub).
The slice's final netlist of run 12 and the top's global-route netlist of run 13
had chains of 826 and 827 flip-flops in each slice, 934 and 935 in the hub
and 345 in chain 20 (3,305 flip-flops in the slice and 4,082 in the hub).
The same lengths were measured on the final netlists of runs 41 and 27.

3 Reset check
=============

3.1 Control outputs
-------------------

The check counts every handshake output of the top as a control output.
The block has no interrupt output, and its only status outputs are the
AXI4-Lite response codes, which are checked as well. Table 3 lists them.

.. table:: Table 3. Outputs checked

   ===================================  =======  ===========================================
   Output                               Count    Also required
   ===================================  =======  ===========================================
   ``req<p>_ready``                     4        Low while ``rst_n`` is asserted
   ``ret<p>_valid``                     4        Low while ``rst_n`` is asserted
   ``m_axi_arvalid``, ``m_axi_rready``  2        Low while ``rst_n`` is asserted
   ``s_axil_awready``, ``wready``,      5        Low while ``cfg_rst_n`` is asserted
   ``bvalid``, ``arready``, ``rvalid``
   ``s_axil_bresp``, ``s_axil_rresp``   2 x 2    OKAY
   ===================================  =======  ===========================================

Payload outputs (``ret<p>_texel``, ``m_axi_araddr``, ``m_axi_arid``, the
fixed AR fields and ``s_axil_rdata``) and ``scan_out`` are not checked,
because the interface specification leaves them undefined while their valid
is low. Their unknown bits at the end of the run are printed for the record.

3.2 Sequence
------------

Both clocks run at their functional periods (6.4516 ns and 12.9032 ns,
rising edges aligned), with ``scan_en`` and ``test_mode`` low and every
other input idle and known. Resets change a quarter of a ``clk`` period
after a rising edge. The outputs are sampled at every falling edge of
``clk`` from the fourth cycle of the first reset to the end. The steps are
listed below.

.. table:: Table 4. Reset sequence

   ====  ============================================================================
   Step  Action
   ====  ============================================================================
   1     Power-up with both resets asserted for 20 cycles, ``cfg_rst_n`` released
         four cycles before ``rst_n``; every ``req<p>_ready`` must rise within 400
         cycles, then 50 cycles more
   2     ``rst_n`` alone for 12 cycles; ready must rise again, then 50 cycles
   3     ``cfg_rst_n`` alone for 12 cycles; the commit of the reset values must
         hold ready low and release it, each within 400 cycles, then 50 cycles
   4     Both resets for 12 cycles, ``rst_n`` released five cycles before
         ``cfg_rst_n``; ready must rise again, then 50 cycles
   ====  ============================================================================

3.3 Results
-----------

Table 5 gives the results that ``make gate-tests`` gave for the RTL of
commit 8334257 and for the top's final netlist of run 98 with the slice's
final netlist of run 96.

.. table:: Table 5. Reset check results, run 98

   ================  ========  ======  ==================  ===================  ======
   Design            Samples   Errors  Ready after step 1  Ready after step 3   Result
   ================  ========  ======  ==================  ===================  ======
   RTL               375       0       25 cycles           17 low, 21 high      Pass
   Run 98            375       0       25 cycles           17 low, 21 high      Pass
   ================  ========  ======  ==================  ===================  ======

In both, ``rst_n`` alone brought every ready high 26 cycles after its
release. Every ``ret<p>_texel`` bit was still unknown at the end of both
runs, as no quad was sent (1,024 of the 1,113 payload bits). In the netlist
12 of the 21 ``scan_out`` bits were unknown, since the last flip-flop of
those chains has no reset, and at RTL none. The netlists of run 79 gave
the same ready figures with 10 ``scan_out`` bits unknown, those of runs 73
with 68 with 19, and those
of runs 13 with 12, and of run 27, with 8.

4 Fault cases
=============

Each check is seen to fail on a planted fault, by a make target that passes
only when the check fails for the planted reason. Table 6 lists them.

.. table:: Table 6. Fault cases

   ================================  =========================================  ================================
   Target                            Fault                                      Seen
   ================================  =========================================  ================================
   ``gate-flush-fault-tc_slice``     Slice netlist copy in which every          Chain 2 broken, following
                                     connection of ``scan_in[2]`` reads         ``scan_in[1]`` after 783 cycles,
                                     ``scan_in[1]``                             the other three chains pass
   ``gate-flush-fault-mooreite_tc``  Top netlist copy in which every            Chain 17 broken, following
                                     connection of ``scan_in[17]`` reads        ``scan_in[16]`` after 879
                                     ``scan_in[16]``                            cycles, the other 20 pass
   ``gate-reset-fault-rtl``          RTL copy of ``tc_regs`` without the        ``s_axil_bvalid`` unknown from
                                     reset of the write response register       the first sample, 967 errors
                                     ``b_valid_q``                              in 375 samples
   ``gate-reset-fault-netlist``      Top netlist copy with the reset pin of     As for the RTL copy
                                     the flip-flop ``u_regs.b_valid_q`` tied
                                     high
   ================================  =========================================  ================================

The fault cases were seen as listed by ``make gate-faults`` on the
netlists of runs 96 and 98, and the chain lengths in Table 6 are theirs. On the
netlists of runs 12 and 13, of runs 41 and 27 and of runs 68 and 73, they
were seen in the same way, with the chain lengths of those runs.

5 Targets
=========

The make targets are listed below. Each level's netlist and stitch report
are made by the flow as far as needed. The netlist is the one that the
equivalence targets write from the level's last layout stage.

.. table:: Table 7. Targets

   ================================  =====================================================
   Target                            Function
   ================================  =====================================================
   ``gate-flush-tc_slice``           Scan flush of the slice netlist
   ``gate-flush-mooreite_tc``        Scan flush of the top netlist with the slice netlist
   ``gate-reset-rtl``                Reset check of the top RTL
   ``gate-reset-netlist``            Reset check of the top netlist with the slice netlist
   ``gate-flush-fault-LEVEL``        Fault case of the scan flush at one level
   ``gate-reset-fault-rtl``          Fault case of the reset check on the RTL
   ``gate-reset-fault-netlist``      Fault case of the reset check on the netlist
   ``gate-tests``                    The four checks
   ``gate-faults``                   The four fault cases
   ================================  =====================================================

On the netlists of runs 12 and 13 the four checks took about 4 s together
on two threads, and the four fault cases about 5 s.

6 Limits
========

The simulations have no delays, so they show connectivity and reset
behaviour, not timing. Shift timing is judged by sign-off in the shift mode.
The netlists of runs 96 and 98 are those of the final stage, with both clock
trees. The reset check runs with no traffic,
and each reset alone in mid-traffic is a run of the top-level testbench.
Each check was seen to fail on one planted fault of each kind, not on a
set of them.
