.. ============================================================================
.. eco_status.rst : run record of the status path ECO, runs 111 to 114
.. ============================================================================

==================================================
mooreite-tc: Status Path ECO, Runs 111 to 114
==================================================

1 Cause and mend
================

On release 1.1 an L2 error answered shortly before ``rst_n`` was asserted
was never reported. The core reset cleared the status path on ``clk``
(``tc_hub_status``, and the read-data skid, ``line_error``,
``error_event`` and ``error_addr`` of the AXI4 master), and with it the
snapshot that the register side samples without a synchronizer. The reset
run of the testbench with ``eco/tb/status.patch`` shows it: on the release
1.1 RTL it is wrong for d = 0 to 8 cycles between the RLAST handshake and
``rst_n`` with SLVERR on both beats, and for d = 0 to 12 with DECERR on
beat 1 alone (testbench patch README, Section 7).

``eco/rtl/status.patch`` puts the status path on a reset of its own, the
register reset synchronized on ``clk``, and takes the ERROR event at the
port (RTL patch README, Section 5). The layout is a functional ECO on run
110's routed top, with ``flow/eco2.mk``: derivation from the patched
synthesis against run 110's routed netlist, then the patch, timing ECO and
final stages of the read attribute ECO.

2 Runs
======

Each run changed the RTL patch or the layout, for the cause found in the
run before it. The slack is the flow's, on its own extraction.

.. table:: Table 1. Runs of the status path ECO

   ====  ==========================================  =============  =========  ===============
   Run   Change                                      Repair cells   WNS (ns)   Result
   ====  ==========================================  =============  =========  ===============
   111   Error capture on the R port's pins, the     1,342          +0.006     patch stage
         address read by RID in the same cycle                                 only
   112   The address read one cycle later from a     671            -0.650     final
         registered ID
   113   Capture from the skid's spare entry, one    296            -0.166     final
         cycle after the handshake
   114   Run 113's patch with a buffer at every      none           not run    stopped in
         slice data pin (runs/eco2_pins_trial.tcl)                             detail route
   ====  ==========================================  =============  =========  ===============

In run 111 the new decoders loaded ``m_axi_rid`` and the other R pins
directly. The patch stage's repair started at -6.011 ns and added 1,342
cells. Run 112 registered the ID first, but the pins still fed the
first-beat flags, and the timing ECO stopped at -0.650 ns on frozen paths
from ``m_axi_rid[1]``. Run 113 takes the beat from the spare entry, which
already holds every beat one cycle after its handshake and has no reset, so
the R pins get no new load. Its figures are listed below.

- Derivation: 233 patch points, 42 new flip-flops, 974 cells copied.
- Patch stage: 1,306 new cells, 942 removed (the old error capture and its
  address mux), 296 of them from the repair of the new logic (-7.555 ns
  before, +0.104 ns after), 0 router and antenna violations.
- Timing ECO and final: setup -0.166 ns, TNS -0.490 ns, hold +0.072 ns.

The worst path of run 113 runs from ``m_axi_rid[1]`` to
``u_axi_master.port_open[20]``, a frozen path whose cells and connections
are those of run 110. The router lengthened two of its nets beside the
patch (``_15279_`` from 0.0085 to 0.0180 pF, ``_21705_`` from 0.0217 to
0.0447 pF, slow extraction), which cost 0.43 ns, and the timing ECO, which
holds frozen cells, did not buffer them in three rounds.

Run 114 put a buffer at every slice data pin of run 113's patch: 975
outputs above 90 fF (largest 0.572 pF) got ``sg13g2_buf_8`` and 2,040
inputs ``sg13g2_buf_4``. The placement blockages in front of the slices'
pin edges pushed buffers up to 333 um from their pins, and detailed
routing of the 5,769 changed nets still had 20,908 violations in its sixth
iteration, so the run was stopped.

3 Open
======

- Run 113 was not closed in timing (-0.166 ns) and was not signed off.
  The runs that follow it, which also hold the slice to its port budgets,
  are in the run record Slice Pin Budgets at the Top.
- Control mutant 97 survived the function checks. It is equivalent, as
  ``make eco2-proof`` shows (testbench patch README, Section 7.4).
- The crossing declarations of ``signoff/mooreite_tc_eco2.toml`` were not
  yet run. A trial of the crossing check on run 110's netlist, with the
  clocks taken as unrelated, passed the status handshake entries and
  listed the other crossings that the configuration now names.
