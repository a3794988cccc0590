#!/usr/bin/env tclsh
# ============================================================================
# strip_wires.tcl : hub strip wire counts and outline estimate
# ============================================================================

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh strip_wires.tcl PLAN_RST"
    exit 2
}

# ============================================================================
# Message widths from the design specification, Table 2
# ============================================================================

set spec [open [lindex $argv 0]]
set lines [split [read $spec] "\n"]
close $spec

set caption [lsearch -regexp $lines {^\.\. table:: Table 2\.}]
if {$caption < 0} {
    error "Table 2 not found"
}

set border_pattern {^ *=+( +=+)+ *$}
set borders {}
for {set index $caption} {$index < [llength $lines] && [llength $borders] < 3} {incr index} {
    if {[regexp $border_pattern [lindex $lines $index]]} {
        lappend borders $index
    }
}
if {[llength $borders] != 3} {
    error "Table 2 has no closing border"
}

# Column spans from the first border
set spans {}
foreach match [regexp -all -indices -inline {=+} [lindex $lines [lindex $borders 0]]] {
    lappend spans $match
}

proc cell {line spans column} {
    lassign [lindex $spans $column] first last
    if {$column == [llength $spans] - 1} {
        set last end
    }
    return [string trim [string range $line $first $last]]
}

set header [lindex $lines [expr {[lindex $borders 0] + 1}]]
set names {}
for {set column 0} {$column < [llength $spans]} {incr column} {
    lappend names [cell $header $spans $column]
}
set message_column [lsearch -exact $names "Message"]
set bits_column(16) [lsearch -exact $names "Bits (16)"]
set bits_column(4) [lsearch -exact $names "Bits (4)"]
if {$message_column < 0 || $bits_column(16) < 0 || $bits_column(4) < 0} {
    error "Table 2 header not understood: $names"
}

set widths [dict create]
for {set index [expr {[lindex $borders 1] + 1}]} {$index < [lindex $borders 2]} {incr index} {
    set line [lindex $lines $index]
    if {[string trim $line] eq ""} {
        continue
    }
    set message [cell $line $spans $message_column]
    set bits16 [cell $line $spans $bits_column(16)]
    set bits4 [cell $line $spans $bits_column(4)]
    if {$message eq ""} {
        if {$bits16 ne "" || $bits4 ne ""} {
            error "Table 2 line [expr {$index + 1}] has widths but no message"
        }
        continue
    }
    if {![string is integer -strict $bits16] || ![string is integer -strict $bits4]} {
        error "Table 2 line [expr {$index + 1}] has no widths: $line"
    }
    dict set widths $message [list $bits16 $bits4]
}

# ============================================================================
# Where each message goes
# ============================================================================

# The port group runs to the hub block (port stage, stamps, commit control).
# The network group runs to the network region between the two cuts.
set group {
    "Quad"           port
    "Home ready"     port
    "Result"         port
    "Head"           port
    "Idle"           port
    "Rule"           port
    "Flush"          port
    "Lookup"         network
    "Grant"          network
    "Release"        network
    "Response"       network
    "Fill notices"   network
    "Bank lookup"    network
    "Hold"           network
    "Releases"       network
    "Bank response"  network
    "Fill notice"    network
    "Miss"           network
    "Miss taken"     network
    "Fill beat"      network
    "Fill ready"     network
}

foreach message [dict keys $widths] {
    if {![dict exists $group $message]} {
        error "message '$message' of Table 2 has no place in the cut model"
    }
}
foreach message [dict keys $group] {
    if {![dict exists $widths $message]} {
        error "message '$message' is missing from Table 2"
    }
}

set lane_counts {16 4}
foreach lanes $lane_counts {
    set wires(port,$lanes) 0
    set wires(network,$lanes) 0
}
dict for {message pair} $widths {
    set kind [dict get $group $message]
    incr wires($kind,16) [lindex $pair 0]
    incr wires($kind,4) [lindex $pair 1]
}

# clk, rst_n, scan_en, test_mode and four chains in and out, for one slice
# and for the network region alike
set test_wires 12

# Hub block to network region: BASE look-up (slot 3, base 27), error report
# (valid, address 27) and reads outstanding (1)
set hub_wires [expr {3 + 27 + 1 + 27 + 1}]

# ============================================================================
# Crossings and strip heights
# ============================================================================

set pitch 0.42
set layers 2
set track_use 0.70

foreach lanes $lane_counts {
    set slice_wires($lanes) [expr {$wires(port,$lanes) + $wires(network,$lanes) + $test_wires}]
    set cut_west($lanes) [expr {$wires(network,$lanes) + 3 * $wires(port,$lanes) + 4 * $test_wires + $hub_wires}]
    set cut_notch($lanes) [expr {$wires(network,$lanes) + $wires(port,$lanes) + $test_wires}]
    set need_west($lanes) [expr {$cut_west($lanes) * $pitch / ($layers * $track_use)}]
    set need_notch($lanes) [expr {$cut_notch($lanes) * $pitch / ($layers * $track_use)}]

    # The long leg's strip is twice the height of the strip under the notch
    set strip_notch($lanes) [expr {max($need_notch($lanes), $need_west($lanes) / 2.0)}]
    set strip_long($lanes) [expr {2.0 * $strip_notch($lanes)}]
}

# ============================================================================
# Slice area
# ============================================================================

set data_macro {784.48 118.78}
set small_macro {784.48 64.36}
set halo 5.0

proc macro_area {size} {
    return [expr {[lindex $size 0] * [lindex $size 1]}]
}
proc halo_area {size halo} {
    lassign $size width height
    return [expr {($width + 2 * $halo) * ($height + 2 * $halo) - $width * $height}]
}

set sram_area [expr {4 * [macro_area $data_macro] + 3 * [macro_area $small_macro]}]
set halo_total [expr {4 * [halo_area $data_macro $halo] + 3 * [halo_area $small_macro $halo]}]

# Cell areas of sg13g2_sdfrbp_1 and sg13g2_mux4_1, and an average simple gate
set flop_area 68.9472
set mux4_area 38.1024
set gate_area 10.0

# Slice at 16 lanes: 23,000 cells of about 21 um2 each
set slice_cells 23000
set cell_area 21.0
set utilization 0.62

# Lane-dependent logic: texel registers in bank and home, lane select in the
# bank, tap select in the merge, position fields and position grouping
set lane_logic(16) [expr {512 * $flop_area + 1280 * $mux4_area}]
set lane_logic(4) [expr {240 * $flop_area + 576 * $mux4_area + 700 * $gate_area}]

foreach lanes $lane_counts {
    set logic_area($lanes) [expr {$slice_cells * $cell_area - $lane_logic(16) + $lane_logic($lanes)}]
    set slice_area($lanes) [expr {$sram_area + $halo_total + $logic_area($lanes) / $utilization}]
}

# ============================================================================
# Outline
# ============================================================================

# Slices are w = k - channel/2 wide and h = area/w high. The strip under the
# notch is k - h high, so k solves k^2 - (c/2 + s) k + (c/2) s - A = 0.
set channel_width 40.0
set target_area 7.0e6
set half_channel [expr {$channel_width / 2.0}]

proc outline_k {area strip half_channel} {
    set b [expr {$half_channel + $strip}]
    set c [expr {$half_channel * $strip - $area}]
    return [expr {($b + sqrt($b * $b - 4.0 * $c)) / 2.0}]
}

# Pins take every other track on two layers: Metal3 and Metal5 on the west
# edge, Metal2 and Metal4 (0.48 um) on a slice's hub edge
set west_pins [expr {4 * (101 + 257)}]
set vertical_pitch 0.48

set k_target [expr {sqrt($target_area / 5.0)}]
foreach lanes $lane_counts {
    set k($lanes) [outline_k $slice_area($lanes) $strip_notch($lanes) $half_channel]
    set slice_width($lanes) [expr {$k($lanes) - $half_channel}]
    set slice_height($lanes) [expr {$slice_area($lanes) / $slice_width($lanes)}]
    set outline($lanes) [expr {5.0 * $k($lanes) * $k($lanes)}]

    # Largest slice and logic that the 7 mm2 outline leaves
    set fit_area($lanes) [expr {($k_target - $half_channel) * ($k_target - $strip_notch($lanes))}]
    set fit_logic($lanes) [expr {($fit_area($lanes) - $sram_area - $halo_total) * $utilization}]
    set fit_cells($lanes) [expr {$fit_logic($lanes) / $cell_area}]

    set west_need($lanes) [expr {$west_pins * 2 * $pitch / $layers}]
    set west_room($lanes) [expr {2 * $k($lanes) - $slice_height($lanes)}]
    set slice_edge_need($lanes) [expr {$slice_wires($lanes) * 2 * $vertical_pitch / $layers}]
}

# ============================================================================
# Tables
# ============================================================================

proc table {caption widths rows} {
    set rule {}
    foreach width $widths {
        lappend rule [string repeat "=" $width]
    }
    set rule "   [join $rule {  }]"
    puts ".. table:: $caption"
    puts ""
    set first 1
    foreach row $rows {
        if {$first} {
            puts $rule
        }
        set cells {}
        foreach value $row width $widths {
            lappend cells [format "%-*s" $width $value]
        }
        puts [string trimright "   [join $cells {  }]"]
        if {$first} {
            puts $rule
            set first 0
        }
    }
    puts $rule
    puts ""
}

proc count {value} {
    set text [format "%.0f" $value]
    while {[regsub {^(-?\d+)(\d{3})} $text {\1,\2} text]} {}
    return $text
}
proc mm2 {value} {
    return [format "%.3f" [expr {$value / 1.0e6}]]
}
proc pair {first second} {
    return "[count $first] x [count $second]"
}

set columns {38 14 14}

table "Table 6. Slice area, estimate (mm2)" $columns [list \
    {"Item" "16 lanes" "4 lanes"} \
    [list "SRAM macros" [mm2 $sram_area] [mm2 $sram_area]] \
    [list "Halos of 5 um" [mm2 $halo_total] [mm2 $halo_total]] \
    [list "Lane-dependent cells" [mm2 $lane_logic(16)] [mm2 $lane_logic(4)]] \
    [list "All cells" [mm2 $logic_area(16)] [mm2 $logic_area(4)]] \
    [list "Cells at 62% utilization" [mm2 [expr {$logic_area(16) / $utilization}]] [mm2 [expr {$logic_area(4) / $utilization}]]] \
    [list "Slice" [mm2 $slice_area(16)] [mm2 $slice_area(4)]] \
]

table "Table 7. Hub wires of one slice" $columns [list \
    {"Group" "16 lanes" "4 lanes"} \
    [list "Port group, to the hub block" [count $wires(port,16)] [count $wires(port,4)]] \
    [list "Network group, to the networks" [count $wires(network,16)] [count $wires(network,4)]] \
    [list "Clock, reset and test" [count $test_wires] [count $test_wires]] \
    [list "Pins on the hub edge" [count $slice_wires(16)] [count $slice_wires(4)]] \
]

table "Table 8. Wires across each cut" {4 38 14 14} [list \
    {"Cut" "Wires" "16 lanes" "4 lanes"} \
    [list "W" "Network group of slice 0" [count $wires(network,16)] [count $wires(network,4)]] \
    [list "W" "Port groups of pipes 1 to 3" [count [expr {3 * $wires(port,16)}]] [count [expr {3 * $wires(port,4)}]]] \
    [list "W" "Clock, reset and test, four regions" [count [expr {4 * $test_wires}]] [count [expr {4 * $test_wires}]]] \
    [list "W" "Hub block to the networks" [count $hub_wires] [count $hub_wires]] \
    [list "W" "Total" [count $cut_west(16)] [count $cut_west(4)]] \
    [list "N" "Network group of slice 3" [count $wires(network,16)] [count $wires(network,4)]] \
    [list "N" "Port group of pipe 3" [count $wires(port,16)] [count $wires(port,4)]] \
    [list "N" "Clock, reset and test of slice 3" [count $test_wires] [count $test_wires]] \
    [list "N" "Total" [count $cut_notch(16)] [count $cut_notch(4)]] \
]

foreach lanes $lane_counts {
    set binding($lanes) [expr {$need_notch($lanes) >= $need_west($lanes) / 2.0 ? "N" : "W"}]
}
table "Table 9. Strip height at 70% track use (um)" $columns [list \
    {"Item" "16 lanes" "4 lanes"} \
    [list "Needed at cut W, long leg" [count $need_west(16)] [count $need_west(4)]] \
    [list "Needed at cut N, under the notch" [count $need_notch(16)] [count $need_notch(4)]] \
    [list "Strip under the notch, s" [count $strip_notch(16)] [count $strip_notch(4)]] \
    [list "Strip in the long leg, 2s" [count $strip_long(16)] [count $strip_long(4)]] \
    [list "Binding cut" $binding(16) $binding(4)] \
]

table "Table 10. Outline, estimate" $columns [list \
    {"Item" "16 lanes" "4 lanes"} \
    [list "k (um)" [count $k(16)] [count $k(4)]] \
    [list "Box, 3k by 2k (um)" [pair [expr {3 * $k(16)}] [expr {2 * $k(16)}]] [pair [expr {3 * $k(4)}] [expr {2 * $k(4)}]]] \
    [list "Slice, w by h (um)" [pair $slice_width(16) $slice_height(16)] [pair $slice_width(4) $slice_height(4)]] \
    [list "L area, 5k2 (mm2)" [format "%.2f" [expr {$outline(16) / 1e6}]] [format "%.2f" [expr {$outline(4) / 1e6}]]] \
    [list "Over the 7 mm2 target (mm2)" [format "%.2f" [expr {($outline(16) - $target_area) / 1e6}]] [format "%.2f" [expr {($outline(4) - $target_area) / 1e6}]]] \
    [list "West edge below slice 0, 2k - h (um)" [count $west_room(16)] [count $west_room(4)]] \
    [list "West edge for 1,432 pins (um)" [count $west_need(16)] [count $west_need(4)]] \
    [list "Hub edge for a slice's pins (um)" [count $slice_edge_need(16)] [count $slice_edge_need(4)]] \
]

table "Table 11. What the 7 mm2 outline leaves, estimate" $columns [list \
    {"Item" "16 lanes" "4 lanes"} \
    [list "k (um)" [count $k_target] [count $k_target]] \
    [list "Largest slice (mm2)" [mm2 $fit_area(16)] [mm2 $fit_area(4)]] \
    [list "Cell area that fits at 62% (mm2)" [mm2 $fit_logic(16)] [mm2 $fit_logic(4)]] \
    [list "Cells at 21 um2" [count $fit_cells(16)] [count $fit_cells(4)]] \
    [list "Cell area estimated (mm2)" [mm2 $logic_area(16)] [mm2 $logic_area(4)]] \
]
