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
set core_margin  2.0        ;# die edge to core, all sides
set sram_halo    5.0        ;# cell keep-out round each SRAM
set back_gap     4.0        ;# between two SRAMs back to back
set band_least   50.0       ;# logic band in front of a pin edge
set logic_least  120.0      ;# logic column beside the SRAMs
set west_channel 45.6       ;# wiring channel west of the SRAMs, free of cells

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
set pin_place_args {-hor_layers Metal3 -ver_layers {Metal2 Metal4}
                    -min_distance 1 -min_distance_in_tracks}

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

# Outputs drive the hub wires across the strip.
set output_buffer sg13g2_buf_8

set place_density 0.68
set place_pins_again 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers Metal2-Metal5
set clock_layers  Metal2-Metal5

set strip_cuts {}

# Layer   share of tracks held back from global routing
set route_adjustments {
    Metal2  0.65
    Metal3  0.50
    Metal4  0.15
    Metal5  0.15
}
