# ============================================================================
# mooreite_tc_eco2.tcl : settings of the status path ECO on the routed top
# ============================================================================

# The ECO reads the top's own settings first, which it leaves unchanged.

# Cells and nets that the ECO adds are named from this prefix
set eco_name eco2

# ----------------------------------------------------------------------------
# Functional patch
# ----------------------------------------------------------------------------

# The patch adds no clock gate.
set eco_gate_beside {}

set eco_input_buffer  sg13g2_buf_1
set eco_output_buffer sg13g2_buf_1

# Ports without a buffer, whose new loads join the port net
set eco_unbuffered_ports {rst_n cfg_rst_n test_mode}

# Rounds of the connectivity placement that seeds the new cells, and the
# nets too wide to steer it
set eco_seed_rounds   40
set eco_seed_max_pins 24

# ----------------------------------------------------------------------------
# Clock sinks and scan
# ----------------------------------------------------------------------------

set eco_clock_fanout 8          ;# the kit's fanout limit
set eco_clock_reach  60.0       ;# um from a leaf buffer to a sink that joins it
set eco_clock_far_reach 200.0   ;# um, for a leaf with room where none is nearer
set eco_scan_fanout  8

set eco_far_clock_buffer sg13g2_buf_16
set eco_gate_buffer      sg13g2_buf_8

# Buffers strong enough to drive the parent net of a new end buffer
set eco_tree_parent_masters {sg13g2_buf_8 sg13g2_buf_16}


# ----------------------------------------------------------------------------
# Slice pin budgets
# ----------------------------------------------------------------------------

# A slice pin whose least margin against its budget, in the flat check of
# the layout that the ECO starts from, is below the guard gets a buffer.
# Later rounds follow each margin through the change of the slice's part
# in its timing view, and buffer the pins that the rerouting took below the
# guard, with the weakest stage of each path that misses setup.
set eco_pin_guard  0.08         ;# ns, with room for the timing ECO that follows
set eco_pin_rounds 3            ;# rounds of repair after the first
set eco_pin_reach  100.0        ;# um from an output pin to its buffer, along the way to the far end
set eco_pin_output_buffer sg13g2_buf_8
set eco_pin_input_buffer  sg13g2_buf_4  ;# the driving cell of the slice's input budgets
set eco_pin_skip {clk rst_n scan_en scan_in scan_out test_mode}

set eco_repair_buffer     sg13g2_buf_8
set eco_repair_least_load 0.03  ;# pF on a stage worth a buffer
set eco_repair_least_repeat_load 0.3  ;# pF on a wire worth a repeater
set eco_repair_repeated {^sg13g2_(buf|inv)_}  ;# drivers that get a repeater, not a buffer behind them
