# ============================================================================
# mooreite_tc.tcl : top-level layout settings by stage
# ============================================================================

source flow/settings/outline.tcl

set slice_views $::env(SLICE_VIEWS)
set block_lefs  [list $slice_views/tc_slice.lef]
set block_libs  [dict create]
foreach corner {slow typ fast} {
    dict set block_libs $corner $slice_views/tc_slice_$corner.lib
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set core_margin    2.0      ;# die edge to core, all sides
set slice_halo     5.0      ;# rows cut round each slice
set block_gap      20.0     ;# hub block to slice 2
set corner_keepout 150.0    ;# strip west of the notch kept free of hub logic
set network_density 0.25    ;# synthesized cell area over the region's area (run 38)
set pin_escape      40.0    ;# strip kept free of cells in front of slice pins (run 38)

# k is a whole number of global routing cells (15 tracks of 0.48 um), so
# that the notch's edges fall between cells rather than halving them.
set outline_grid 7.2

# Slice     orientation  row     side of the channel
# Slices 1 to 3 turn their network groups toward the notch's inner corner,
# so that only slice 0's network group runs along the strip. Slices 0 and 1
# share orientation N, since slice 1 mirrored would face slice 0 instead.
set slices {
    u_slice0  R0         north   west
    u_slice1  R0         north   east
    u_slice2  MX         south   west
    u_slice3  R180       south   east
}

# Hub logic: the port stage, registers and commit control in the hub block,
# the networks and the AXI4 master in the strip between cuts W and N. The
# core reset's synchronizer releases every core flip-flop within one cycle,
# so it stands in the strip, nearest the middle of its loads.
set hub_block_cells {g_port*.u_port_stage.* u_stamp.* u_regs.* u_commit.* u_config_reset.*}
set network_cells   {u_req_network.* u_ret_network.* u_fill_path.* u_axi_master.* u_core_reset.*}

# Slice pins of the port group, which runs to the port stage in the hub
# block; the slices' other pins belong to the networks.
set port_group_pins {quad_valid quad_low quad_column_tile quad_row_tile quad_column_offset
                     quad_row_offset quad_slot quad_stamp quad_ready
                     result_valid result_texel head_valid head_stamp idle rule flush}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# West edge, from the north: request then return of each pipe
set pipe_ports {
    req%d_valid req%d_ready req%d_slot req%d_u req%d_v
    ret%d_valid ret%d_texel
}

# Notch west edge from the corner northward, and notch south edge from the
# corner eastward
set notch_west_ports {m_axi_rvalid m_axi_rready m_axi_rid m_axi_rresp m_axi_rlast m_axi_rdata}
set notch_south_ports {m_axi_arvalid m_axi_arready m_axi_arid m_axi_araddr m_axi_arlen
                       m_axi_arsize m_axi_arburst m_axi_arcache m_axi_arprot}

# South edge from the west
set south_ports {
    s_axil_awvalid s_axil_awready s_axil_awaddr
    s_axil_wvalid s_axil_wready s_axil_wdata s_axil_wstrb
    s_axil_bvalid s_axil_bready s_axil_bresp
    s_axil_arvalid s_axil_arready s_axil_araddr
    s_axil_rvalid s_axil_rready s_axil_rdata s_axil_rresp
    scan_en test_mode scan_in scan_out
    cfg_rst_n rst_n
    cfg_clk clk
}

# Layer pairs and pitch between neighbouring pins
set horizontal_pin_layers {Metal3 Metal5}
set vertical_pin_layers   {Metal2 Metal4}
set pin_pitch             0.42      ;# every other track of two layers
set ar_pin_pitch          0.48      ;# every track, alternating layers
set pin_corner_space      20.0
set pin_depth             0.8
set notch_corner_space    15.12     ;# read data, about two gcells
set ar_corner_space       0.96      ;# read address
set notch_pin_gap         0.22      ;# notch pins to the L2's obstruction
set notch_supply_gap      2.0       ;# TopMetal straps to the L2's obstruction

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width         0.44
set strap_width        5.0
set strap_pitch        100.0
set strap_offset       20.0
set slice_strap_layer  TopMetal2

# The channel between slices 0 and 1 is too narrow for a strap of the core
# grid, and the TopMetal2 straps over the top row cross no other TopMetal1
# of the top. A VDD and a VSS strap stand in that channel and run down into
# the strip, so the top row's straps join the rest of the grid there.
set channel_slices       {u_slice0 u_slice1}
set channel_strap_width  2.2
set channel_strap_gap    1.8

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chain  clock      (chains 0 to 15 are the slices' own)
set scan_chains {
    16   clk
    17   clk
    18   clk
    19   clk
    20   cfg_clk
}
set scan_band        40.0
set sync_first_stage {*stage1*}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Outputs drive the specification's 15 fF load.
set output_buffer ""
set input_buffer  ""
set keep_input_buffers 1         ;# port buffers held from the repairs
set reset_ports       {rst_n cfg_rst_n}
set reset_port_buffer sg13g2_buf_4

# A slice output that fans out across the strip drove its loads unbuffered
# to the end: slice 3's lookup_stamp[0] reached six loads over 1,070 um and
# took 3.07 ns behind the slice's clock pin against 2.29 ns into one buffer
# (run 66). Such outputs get a buffer at the pin before repair. Two loads
# are enough: slice 3's lookup_stamp[6] took 3.12 ns into two loads 0.163 pF
# away (run 77).
set block_output_buffer sg13g2_buf_8
set block_output_fanout 2

set place_density    0.60
set place_pins_again 0

# The hub regions steer global placement only. Buffers of the later stages
# go beside their drivers, inside a region or not.
set release_regions  1

# ----------------------------------------------------------------------------
# Clock tree and timing repair
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the tree too. The slices' clock pins
# are sinks with the insertion delay of their timing views.
set tree_buffers       {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_root_buffer   sg13g2_buf_16
set tree_cluster_size  8
set tree_max_skew      0.15
set tree_setup_margin  0.05

# Clock    delayed to the mean of
set clock_balance {
    cfg_clk  clk
}
set clock_balance_cell sg13g2_buf_2
set clock_balance_step 0.10     ;# about one buffer at the slow corner

# Setup is repaired again on the global routes, since the strip's detours
# are seen only there. The repair on the routed wires reads the kit's via
# resistances. Sign-off also reads 12% more capacitance at the slow corner,
# about 0.27 ns of setup in run 31, which the margin covers in part: a
# margin of 0.30 ns left the repair 0.05 ns short on its own reading and
# the ECO 0.33 ns short (run 34).
set global_route_repair 1
set route_kit_vias      1
set route_setup_margin  0.15

# The repair on the routed wires reads the capacitance of this corner.
set route_capacitance_corner slow

# Hold margin as in the slice, whose inputs it reaches
set hold_margin        0.10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers Metal1-Metal5
set clock_layers  Metal2-Metal5

# Cuts at which the hub wires are counted: W between slices 0 and 1, E
# between slices 1 and 2, N at the west edge of slice 3, each across the
# strip, and H along the hub block's north edge, which every wire into
# the hub block crosses upright.
set strip_cuts {W E N H}
proc strip_cut_lines {block} {
    set slice0 [[$block findInst u_slice0] getBBox]
    set slice1 [[$block findInst u_slice1] getBBox]
    set slice2 [[$block findInst u_slice2] getBBox]
    set slice3 [[$block findInst u_slice3] getBBox]
    set core   [$block getCoreArea]
    set middle [expr {[$slice1 yMin] - ([$slice1 yMin] - [$slice3 yMax]) / 2}]
    list W x [expr {([$slice0 xMax] + [$slice1 xMin]) / 2}] [$slice2 yMax] [$slice0 yMin] \
         E x [expr {([$slice2 xMin] + [$slice2 xMax]) / 2}] [$slice2 yMax] [$slice1 yMin] \
         N x [expr {[$slice3 xMin] - 1000}] [$slice3 yMax] $middle \
         H y [$slice2 yMax] [$core xMin] [expr {[$slice2 xMin] - 1000}]
}

# Layer   share of tracks held back from global routing
set route_adjustments {
    Metal1  0.10
    Metal2  0.30
    Metal3  0.10
    Metal4  0.10
    Metal5  0.10
}

set antenna_diode  sg13g2_antennanp
set antenna_margin 10       ;# percent below the allowed ratios

# Nets that blocks drive keep their buffers from the diodes on, so they
# are repaired first with room for what routing adds to their load, which
# took one slice output 1% over its 300 fF limit with no margin.
set block_net_slew_margin 20    ;# percent of the slew limits
set block_net_cap_margin  40    ;# percent of the load limits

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

# Clock gates from the RTL's wrapper, and the buffer that delays the clock
# of one whose enable misses setup
set clock_gate_cell       sg13g2_slgcp_1
set clock_gate_enable     GATE
set clock_gate_clock      CLK
set eco_gate_clock_buffer sg13g2_buf_2

# Routed detours took one slice output to 301.8 fF against its limit of
# 300 after the placement's repair had left 40% in hand (run 70).
set block_output_cap_margin 15  ;# percent of a block output's load limit

# Sign-off reads the notch as an obstruction on every layer, which on a cut
# layer counts as a row of cuts, so a via needs 0.29 um from the notch edges.
# The router keeps its vias clear of the floorplan's obstruction, which
# stands 0.22 um beyond them, and dropped a Via1 0.265 um from the edge in
# the middle of a notch pin (sign-off of run 70).
set notch_via_reach 0.30        ;# via keep-out inside the notch edges

set eco_rounds       3
set eco_setup_margin 0.02
set eco_hold_margin  0.02
set eco_route_tries   4        ;# further router calls while violations remain
set eco_route_seconds 900      ;# wall time of each

