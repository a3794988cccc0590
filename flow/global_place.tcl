# ============================================================================
# global_place.tcl : global placement, pins placed again after a first pass
# ============================================================================

source flow/open.tcl
open_previous

set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# Pins free on their edges follow a first placement of the cells.
if {$place_pins_again} {
    global_placement -skip_io -density $place_density
    place_pins {*}$pin_place_args
}

# SRAM outputs reach their capture registers with no logic between, and
# the read takes 5.4 ns of the cycle. Those nets are kept from buffering
# while the cells are placed, and each capture register is then moved to
# the row in front of its pin. Its loads stay where placement found them,
# since with the register held at the pin placement puts them beyond the
# SRAM. Detailed placement makes the places legal.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set sram_outputs {}
foreach sram [sram_instances $block] {
    foreach pin [$sram getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend sram_outputs [$pin getNet]
            [$pin getNet] setDoNotTouch 1
        }
    }
}

# A level may keep timing-driven placement from buffering and sizing, so
# that the repairs are made on legal places in detailed placement.
set place_args [list -density $place_density]
if {[info exists place_resize_overflow]} {
    lappend place_args -keep_resize_below_overflow $place_resize_overflow
}
stage_hook place
global_placement -timing_driven -routability_driven {*}$place_args

set moved 0
foreach sram [sram_instances $block] {
    set outline [$sram getBBox]
    foreach pin [$sram getITerms] {
        if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
        set box [$pin getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set below [expr {[$box yMin] - [$outline yMin] < [$outline yMax] - [$box yMax]}]
        foreach cell [capture_cells [$pin getNet]] {
            set width  [[$cell getMaster] getWidth]
            set height [[$cell getMaster] getHeight]
            set y [expr {$below ? [$outline yMin] - round($sram_halo * $dbu) - $height
                                : [$outline yMax] + round($sram_halo * $dbu)}]
            $cell setLocation [expr {$pin_x - $width / 2}] $y
            incr moved
        }
    }
}
foreach net $sram_outputs {
    $net setDoNotTouch 0
}
puts "capture registers moved to SRAM pins: $moved"

estimate_parasitics -placement
report_stage_timing

save_stage
