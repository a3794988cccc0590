# ============================================================================
# grid_mooreite_tc.tcl : top power grid on TopMetal1 and TopMetal2
# ============================================================================

source flow/open.tcl
open_previous

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The upright TopMetal1 straps stand every half pitch, VDD and VSS in turn.
# They are set so that the channel between slices 0 and 1, at x = k, lies
# midway between two of them, since the channel's own straps run down into
# the strip beside them: at k = 1,224 um the former offset put a VSS strap
# across the middle of the channel (run 96).
set die_box   [[ord::get_db_block] getDieArea]
set core_box  [[ord::get_db_block] getCoreArea]
set k         [expr {double([$die_box xMax] - [$die_box xMin]) / 3.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
set core_x    [expr {double([$core_box xMin]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
set half      [expr {$strap_pitch / 2.0}]
set offset_x  [expr {fmod($k - $core_x - $half / 2.0, $half)}]

# TopMetal2 carries the top's supply pins and runs over the slices.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width \
    -pitch $strap_pitch -spacing [expr {$strap_pitch / 2.0 - $strap_width}] \
    -offset $offset_x
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width \
    -pitch $strap_pitch -spacing [expr {$strap_pitch / 2.0 - $strap_width}] \
    -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# A slice's supply pins are its TopMetal1 straps, reached from TopMetal2.
define_pdn_grid -name slices -macro -cells tc_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers [list TopMetal1 $slice_strap_layer]

pdngen

# ----------------------------------------------------------------------------
# Straps in the channel between slices 0 and 1
# ----------------------------------------------------------------------------

set block   [ord::get_db_block]
set tech    [ord::get_db_tech]
set dbu     [$tech getDbUnitsPerMicron]
set lower   [$tech findLayer TopMetal1]
set cut     [$tech findLayer TopVia2]
set upper   [$tech findLayer TopMetal2]

set west    [[[$block findInst [lindex $channel_slices 0]] getBBox] getBox]
set east    [[[$block findInst [lindex $channel_slices 1]] getBBox] getBox]
set width   [expr {round($channel_strap_width * $dbu)}]
set gap     [expr {round($channel_strap_gap * $dbu)}]
set middle  [expr {([$west xMax] + [$east xMin]) / 2}]
set x_first [expr {$middle - $width - $gap / 2}]
set y_low   [expr {[$west yMin] - round($strap_pitch * $dbu)}]
set y_high  [$west yMax]

# One TopVia2 column of two cuts, as wide as the strap
set half_x  [expr {$width / 2}]
set half_y  [expr {round($strap_width * $dbu) / 2}]
set via     [odb::dbVia_create $block channel_via_tm1_tm2]
odb::dbBox_create $via $lower [expr {-$half_x}] [expr {-$half_y}] $half_x $half_y
odb::dbBox_create $via $upper [expr {-$half_x}] [expr {-$half_y}] $half_x $half_y
odb::dbBox_create $via $cut -450 -1430 450 -530
odb::dbBox_create $via $cut -450 530 450 1430

# Below the slices the straps run into the strip, where a TopMetal1 strap
# of the core grid can stand beside the channel (x = 1,220 um at k = 1,224
# um). The two straps take the order in which neither comes within spacing
# of a core strap of the other net.
proc meets_other {net_name x_low x_high y_low y_high} {
    global block lower
    set spacing [$lower getSpacing]
    foreach other {VDD VSS} {
        if {$other eq $net_name} continue
        foreach swire [[$block findNet $other] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $lower} continue
                if {[$box xMax] + $spacing > $x_low && [$box xMin] - $spacing < $x_high
                    && [$box yMax] > $y_low && [$box yMin] < $y_high} {
                    puts [format "channel strap %s at x %.2f to %.2f meets %s TopMetal1 at x %.2f to %.2f, y %.2f to %.2f" \
                              $net_name [expr {$x_low / 1000.0}] [expr {$x_high / 1000.0}] $other \
                              [expr {[$box xMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] \
                              [expr {[$box yMin] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
                    return 1
                }
            }
        }
    }
    return 0
}
set order {}
foreach names {{VDD VSS} {VSS VDD}} {
    set x_low $x_first
    set clear 1
    foreach name $names {
        if {[meets_other $name $x_low [expr {$x_low + $width}] $y_low $y_high]} { set clear 0 }
        set x_low [expr {$x_low + $width + $gap}]
    }
    if {$clear} {
        set order $names
        break
    }
}
if {![llength $order]} {
    error "both orders of the channel straps meet a core strap of the other net"
}

set x_low $x_first
foreach name $order {
    set net    [$block findNet $name]
    set x_high [expr {$x_low + $width}]
    set x_mid  [expr {$x_low + $half_x}]
    set crossings {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $upper} continue
            if {[$box xMin] > $x_low || [$box xMax] < $x_high} continue
            set y_mid [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$y_mid > $y_low && $y_mid < $y_high} { lappend crossings $y_mid }
        }
    }
    if {[llength $crossings] < 2} {
        error "channel strap $name crosses [llength $crossings] TopMetal2 straps"
    }
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $lower $x_low $y_low $x_high $y_high STRIPE
    foreach y_mid $crossings {
        odb::dbSBox_create $swire $via $x_mid $y_mid STRIPE
    }
    puts "channel strap $name x [expr {$x_low / double($dbu)}] to [expr {$x_high / double($dbu)}],\
          [llength $crossings] vias"
    set x_low [expr {$x_high + $gap}]
}

save_stage
