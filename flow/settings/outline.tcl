# ============================================================================
# outline.tcl : hub strip and channels, from the hub wire counts
# ============================================================================

# Lanes of the built RTL
set package [open rtl/tc_pkg.sv]
regexp {TAP_LANES\s*=\s*(\d+)} [read $package] -> lanes
close $package
set position_bits [expr {$lanes < 16 ? 4 * $lanes : 1}]
set lane_bits     [expr {16 * $lanes}]

# ----------------------------------------------------------------------------
# Wires of one slice
# ----------------------------------------------------------------------------

# Port group, to the port stage in the hub block
# Message         bits
set port_group [dict create \
    quad           66 \
    home_ready     1 \
    result         257 \
    head           11 \
    idle           1 \
    rule           1 \
    flush          1]

# Network group, to the networks in the strip
set network_group [dict create \
    lookup         [expr {35 + $position_bits}] \
    grant          1 \
    release        1 \
    response       [expr {6 + $lane_bits}] \
    fill_notices   16 \
    bank_lookup    [expr {25 + $position_bits}] \
    hold           1 \
    releases       4 \
    bank_response  [expr {6 + $lane_bits}] \
    fill_notice    4 \
    miss           25 \
    miss_taken     1 \
    fill_beat      133 \
    fill_ready     1]

set port_wires    [tcl::mathop::+ {*}[dict values $port_group]]
set network_wires [tcl::mathop::+ {*}[dict values $network_group]]
set test_wires    12            ;# clock, reset, scan_en, test_mode, four chains in and out

# BASE look-up, error report and busy flag between the hub block and the
# AXI4 master in the strip
set hub_block_wires 59

# ----------------------------------------------------------------------------
# Strip
# ----------------------------------------------------------------------------

# Share of each layer's tracks that straight runs along the strip fill.
# Metal3 and Metal5 take what detailed routing filled on Metal3 at cut N
# in run 38 (77.8%). Metal1 loses two of the nine tracks of each row to
# the supply rail, and runs at 70% of the rest.
set strip_pitch 0.42
set strip_use {
    Metal1  0.55
    Metal3  0.78
    Metal5  0.78
}

# Cut W at x = k: slice 0's network group, the port groups of pipes 1 to 3,
# the test wires of four regions and the hub block's wires to the networks.
# Cut N at the west edge of slice 3: all of slice 3's wires.
set cut_w_wires [expr {$network_wires + 3 * $port_wires + 4 * $test_wires + $hub_block_wires}]
set cut_n_wires [expr {$network_wires + $port_wires + $test_wires}]

proc strip_height {wires} {
    global strip_pitch strip_use
    expr {$wires * $strip_pitch / [tcl::mathop::+ {*}[dict values $strip_use]]}
}

# The network region stands in the long leg's strip, and its own wires
# need height there beyond the wires that pass: run 38 routed it in 710 um,
# and a strip of 466 um overflowed it at global routing.
set network_strip 600.0

# The strip under the notch is half as high as in the long leg, so the
# largest of the three needs binds.
set strip_notch [expr {ceil(max([strip_height $cut_n_wires], [strip_height $cut_w_wires] / 2.0,
                                $network_strip / 2.0))}]
set strip_long  [expr {2.0 * $strip_notch}]

# Plain channel between neighbouring slices
set channel 10.0
