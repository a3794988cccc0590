.. ============================================================================
.. README.rst : RTL patches of the ECOs on the routed top
.. ============================================================================

========================
mooreite-tc: RTL Patches
========================

1 Design
========

Release 1.1 gives each of the eight texture slots its own AXI4 read
attributes, so that every line read carries the ARCACHE and ARPROT of its
slot (interface specification, Sections 6.1, 8 and 9). The frozen RTL in
``rtl/`` is not changed. ``attributes.patch`` is applied by ``make eco-rtl``
to a copy in ``build/eco/rtl``, and the hub alone changes.

Each slot has an ATTR register on the register side. It is loaded through a
clock gate of its own and cleared as BASE is, and a write to it starts a
commit exactly as a BASE write does. At the commit the core copies ATTR0 to
ATTR7 on the copy gate's clock, beside the BASE copies, so the attributes
used by the core change only while no read is in flight. The AXI4 master
picks the committed attributes of the line's slot in the stage that picks
its BASE, and holds them with the address in the AR stage. ARCACHE and
ARPROT are therefore stable while ARVALID is high, as the address is.

2 Changes
=========

The changes in each module are listed below. Every register of the frozen
design keeps its name, logic and reset value.

.. table:: Table 1. Changes by module

   ===============  ==============================================================
   Module           Change
   ===============  ==============================================================
   tc_regs          ATTR0 to ATTR7 at 0x40 to 0x5C with their read path. A write
                    to ATTR starts a commit. ID reads 0x4D54_4302
   tc_commit        Committed copies of ATTR0 to ATTR7, loaded with BASE
   tc_axi_master    Slot attributes in the BASE stage and in the AR stage, which
                    drives ``m_axi_arcache`` and ``m_axi_arprot``
   mooreite_tc      The two AXI4 outputs come from the master, in place of the
                    constants 0011 and 000
   ===============  ==============================================================

A write with ``wstrb[0]`` clear leaves ATTR unchanged, but still starts a
commit. A write with ``wdata[1]`` clear stores ARCACHE bits 3:2 as zero, so
that ATTR holds only the read encodings that AXI4 defines.

3 Registers
===========

The flip-flops and clock gates added by the patch are listed below. The
functional patch of the routed top copies the fan-in cones of these
registers, of the new clock-gate enables and of the two outputs, and finds
them by these names. ``u_regs.w_data[4:2]`` exist in the RTL of release 1.0,
but synthesis removed them there as unread.

.. table:: Table 2. Added registers and clock gates

   ============================  =============================  =====  ==================
   Instance                      Clock                          Bits   Reset value
   ============================  =============================  =====  ==================
   ``u_regs.g_attr[s].value``    ``cfg_clk``, gated             8 x 7  0x03 on ``clear``
   ``u_regs.g_attr[s].u_gate``   ``cfg_clk``                    8      none
   ``u_regs.w_data[4:2]``        ``cfg_clk``                    3      0
   ``u_commit.attr_copy``        ``clk``, by ``u_copy_gate``    8 x 7  0x03 each slot
   ``u_axi_master.base_attr``    ``clk``                        7      0x03
   ``u_axi_master.ar_attr_q``    ``clk``                        7      0x03
   ============================  =============================  =====  ==================

The ATTR registers have no asynchronous reset, for the reason that BASE has
none. A register reset must not change them while the core can be copying
them. The core copies and the AR stage reset to ARCACHE 0011 and ARPROT 000,
so the two outputs show the values of release 1.0 from a core reset until
the first read. No flip-flop that synthesis may use has an asynchronous set,
so synthesis holds the complement in the bits that reset to one (bits 0 and
1 of each copy, of ``base_attr`` and of ``ar_attr_q``), as it does for the
frozen design's registers that reset to one.

4 Checks
========

The checks run on the patched copy are listed below. The testbench patch is
separate, and the bench runs of the release 1.1 sign-off need it.

.. table:: Table 3. Checks of the patch

   ===============================================  ====================================================
   Check                                            Result
   ===============================================  ====================================================
   ``make eco-rtl``                                 Applies without offset or fuzz
   Lint of the top, all warnings                    No new warning. The warning on the unread
                                                    ``w_data[4:2]`` is gone
   ``make mooreite_tc_eco-synth``, against the      129 flip-flops, 8 clock gates and 392 cells added.
   synthesis of the frozen top                      Every flip-flop and clock gate of the frozen
                                                    netlist is kept under its name
   Frozen testbench, patched RTL, seed 1            Eight of twelve runs pass. The others fail only on
                                                    reads of ID, and in the ``regs`` run on a random
                                                    write that now lands in ATTR3, with the reads of
                                                    slot 3 after it
   ===============================================  ====================================================

5 Status path across a core reset
=================================

``status.patch`` is applied after ``attributes.patch`` by ``make eco2-rtl``
to a copy in ``build/eco2/rtl``, and again the hub alone changes. A status
event that the core has seen must reach STATUS and ERROR_ADDR whatever
``rst_n`` does after it, and a core reset must never change a value that
the register side samples without a synchronizer (interface specification,
Section 6.2, and design specification, Section 7).

The status path on ``clk`` therefore belongs to the register side. Its event
and snapshot flip-flops are reset by ``cfg_rst_n`` through a third reset
synchronizer on ``clk``, ``u_status_reset``, and not by the core reset. A
register reset clears them with STATUS, and a core reset leaves them. The
path starts at the AXI4 read port: the beat that the spare entry of the
read-data skid holds after each handshake (that entry has no reset) is
judged in the cycle after it, so the ERROR event follows the handshake of
the line's last beat by a fixed two cycles and no longer waits for the beat
to reach the bank. ``first_error`` keeps, for each ID, whether the line's
first beat carried SLVERR or DECERR. It is written by every first beat,
whatever the register reset does, because a line read goes on through a
register reset and its last beat after the release must be judged with its
own first beat. The line's address is read from the address table by the ID
one cycle later. The entry is still the line's own then, because an ID is
taken again only after the line's last beat has reached its bank. The rule
pulse of the slices, which a core reset clears, is taken into a flip-flop of
``tc_hub_status`` before any other logic sees it, and the snapshot is sent
without waiting for the core to be loaded.

.. table:: Table 4. Changes by module

   ===============  ==============================================================
   Module           Change
   ===============  ==============================================================
   mooreite_tc      ``u_status_reset`` on ``clk`` from ``cfg_rst_n``. Its output
                    resets ``tc_hub_status`` and the master's error capture
   tc_axi_master    Error capture from the spare entry, on the status reset, with
                    ``first_error``, ``error_id`` and ``error_addr`` read from the
                    address table by ``error_id``
   tc_hub_status    Reset by the status reset. ``rule_seen`` takes the slices'
                    rule pulse, and the snapshot no longer waits for
                    ``core_loaded``
   ===============  ==============================================================

.. table:: Table 5. Added registers

   ================================  ========  =====  ==========================
   Instance                          Clock     Bits   Reset
   ================================  ========  =====  ==========================
   ``u_status_reset.stage1/stage2``  ``clk``   2      ``cfg_rst_n``
   ``u_axi_master.pushed``           ``clk``   1      none
   ``u_axi_master.first_error``      ``clk``   32     none
   ``u_axi_master.error_seen``       ``clk``   1      status reset
   ``u_axi_master.error_id``         ``clk``   5      status reset
   ``u_status.rule_seen``            ``clk``   1      status reset
   ================================  ========  =====  ==========================

``error_event``, ``error_addr`` and every register of ``tc_hub_status`` keep
their names and move from the core reset to the status reset. The ERROR
event now comes two cycles after the handshake of the line's last beat,
where it came one cycle after that beat reached the bank, and the RULE
event one cycle later than before.

The checks on the patched copy are listed below.

.. table:: Table 6. Checks of the status patch

   ===============================================  ====================================================
   Check                                            Result
   ===============================================  ====================================================
   ``make eco2-rtl``                                Both patches apply without offset or fuzz
   ``make mooreite_tc_eco2-synth``, against the     42 flip-flops added (``patch.tcl``'s derivation,
   synthesis of release 1.1                         ``build/mooreite_tc_eco2/reports/derive.txt``)
   Testbench with ``eco/tb/status.patch``, run      Passes, at 16 and at 4 lanes, in the four-state
   ``reset``, seed 1                                simulator. On the release 1.1 RTL the same run
                                                    fails with 8 errors (testbench patch README,
                                                    Section 7)
   The twelve runs at 16 lanes, four-state, seed 1  All pass
   ===============================================  ====================================================
