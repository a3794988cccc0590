# ============================================================================
# global_route.tcl : global routing and congestion by region
# ============================================================================

source flow/open.tcl
open_previous

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

stage_hook global_route
global_route -allow_congestion -congestion_report_file $reports/$stage.congestion.rpt -verbose

# Repair on the global routes where the level asks for it, and route again
# what the repair changed
if {[info exists global_route_repair] && $global_route_repair} {
    set_dont_use $dont_use
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $route_setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    check_placement
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $reports/$stage.congestion.rpt
}

# Wires across each cut, by layer, against the tracks there. A cut is a
# line upright at x (across the strip) or level at y, from low to high.
if {[llength $strip_cuts]} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set record [open $reports/$stage.strip.txt w]
    foreach {cut axis at low high} [strip_cut_lines $block] {
        set crossing [dict create]
        foreach net [$block getNets] {
            set layers {}
            foreach guide [$net getGuides] {
                set box [$guide getBox]
                if {$axis eq "x"} {
                    set across [expr {[$box xMin] < $at && [$box xMax] > $at && [$box yMax] > $low && [$box yMin] < $high}]
                } else {
                    set across [expr {[$box yMin] < $at && [$box yMax] > $at && [$box xMax] > $low && [$box xMin] < $high}]
                }
                if {$across} {
                    lappend layers [[$guide getLayer] getName]
                }
            }
            foreach layer [lsort -unique $layers] {
                dict incr crossing $layer
            }
        }
        set length [expr {double($high - $low) / $dbu}]
        set pitch  [expr {$axis eq "x" ? $strip_pitch : 0.48}]
        puts $record [format "cut %s at %s = %.2f um, %.2f um long" $cut $axis [expr {double($at) / $dbu}] $length]
        foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
            set wires  [expr {[dict exists $crossing $layer] ? [dict get $crossing $layer] : 0}]
            set tracks [expr {int($length / $pitch)}]
            puts $record [format "  %-7s %6d wires  %6d tracks  %5.1f %%" $layer $wires $tracks \
                              [expr {100.0 * $wires / $tracks}]]
        }
    }
    close $record
    puts [exec cat $reports/$stage.strip.txt]
}

estimate_parasitics -global_routing
report_stage_timing

save_stage
