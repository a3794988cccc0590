# ============================================================================
# tc_slice.tcl : slice layout settings by stage
# ============================================================================

source flow/settings/outline.tcl

set block_lefs {}
set block_libs {slow {} typ {} fast {}}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set utilization  0.62       ;# of the core less the SRAMs and their halos

# The routed slice's cells (tree, repair, port buffers and diodes) over the
# synthesized cells with their scan twins, run 80: 0.3285 over 0.2851 mm2
set cell_growth  1.1521
set core_margin  2.0        ;# die edge to core, all sides
set band_least   50.0       ;# logic band in front of a pin edge
set logic_least  120.0      ;# logic column beside the SRAMs
set sram_channel 45.6       ;# wiring channel east of the SRAMs, free of cells

# An SRAM keeps cells off only in front of its pin edge. Its other edges
# face the core edge, the cell-free channel or the SRAM behind it.
set sram_halo    5.0        ;# in front of a pin edge
set back_gap     4.0        ;# between two SRAMs back to back, without rows

# SRAM roles by instance name
set tag_pattern    {*u_tags*}
set window_pattern {*u_window*}

# Hub pins, south edge in orientation N, from west to east; the first
# group whose patterns match a port takes it
# Group      ports
set pin_groups {
    port     {quad_* result_* head_* idle rule flush}
    test     {clk rst_n scan_en test_mode scan_in scan_out}
    network  {*}
}
set pin_corner_space 10.0
set pin_tracks       1          ;# tracks from pin to pin on one layer
set pin_place_args [list -hor_layers Metal3 -ver_layers {Metal2 Metal4} \
                         -min_distance $pin_tracks -min_distance_in_tracks]

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width        0.44
set strap_layer       TopMetal1
set strap_width       3.0
set strap_pitch       60.0
set strap_offset      15.0
set sram_strap_width  2.0
set sram_strap_pitch  16.0
set sram_strap_offset 4.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chain  clock
set scan_chains {
    0    clk
    1    clk
    2    clk
    3    clk
}
set scan_band        40.0       ;# height of one band of the stitching order
set sync_first_stage {*stage1*}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Outputs drive the hub wires across the strip. Inputs reach their
# registers through up to 0.15 pF of wire, which a port buffer of drive 1
# took 0.6 ns of the 1.2 ns input budget to charge at sign-off.
set output_buffer sg13g2_buf_8
set input_buffer  sg13g2_buf_4

set place_density 0.68
set place_pins_again 1

# Timing-driven placement keeps none of its buffers and sizes: on rough
# places it added 23,400 um2, and detailed placement repairs the same
# paths with about 4,000 um2 less by the clock tree.
set place_resize_overflow 0.0

# Tied SRAM pins that share one tie cell, and the widest span of a group
set tie_group      8
set tie_group_span 100.0

# ----------------------------------------------------------------------------
# Clock tree and timing repair
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the tree too.
set tree_buffers       {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_root_buffer   sg13g2_buf_16
set tree_cluster_size  8
set tree_max_skew      0.15
set tree_setup_margin  0.05

# The flow's extraction read setup 0.16 ns better than sign-off's at the
# slow corner, so routed repair aims further.
set route_setup_margin 0.10

# Hold into the SRAMs' inputs needs margin at the fast corner.
set hold_margin        0.10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers Metal2-Metal5
set clock_layers  Metal2-Metal5

set strip_cuts {}

# Layer   share of tracks held back from global routing
# Every SRAM wire leaves its band along Metal3 and Metal5, and the bands
# hold little more than a row of registers at each pin edge, so these
# layers keep most of their tracks.
set route_adjustments {
    Metal2  0.40
    Metal3  0.15
    Metal4  0.10
    Metal5  0.05
}

set antenna_diode  sg13g2_antennanp
set antenna_margin 10       ;# percent below the allowed ratios

# Every input gets a diode beside its first gate, for the top's wires.
set port_diode     sg13g2_antennanp

# ----------------------------------------------------------------------------
# Extraction and ECO
# ----------------------------------------------------------------------------

# Cut      resistance (ohm), the kit's technology LEF
set cut_resistance {
    Cont     22.0
    Via1     20.0
    Via2     20.0
    Via3     20.0
    Via4     20.0
    TopVia1  4.0
    TopVia2  2.2
}

# Corner   capacitance scale of the extraction, as sign-off reads each corner
set corner_capacitance {
    slow   1.12
    typ    1.0
    fast   0.88
}

# The ECO's extraction reads setup about 0.07 ns worse at the slow corner
# than sign-off's own, so small margins suffice. Hold inside the slice
# reads a few picoseconds worse in flat timing of both levels. Run 76's
# third round still gained 0.015 ns and ended at -0.002 ns, so a fourth
# round is allowed.
set eco_rounds       4
set eco_setup_margin 0.02
set eco_hold_margin  0.02
set eco_route_tries   4        ;# further router calls while violations remain
set eco_route_seconds 900      ;# wall time of each

# Clock gates from the RTL's wrapper, and the buffer that delays the clock
# of one whose enable misses setup
set clock_gate_cell       sg13g2_slgcp_1
set clock_gate_enable     GATE
set clock_gate_clock      CLK
set eco_gate_clock_buffer sg13g2_buf_2
