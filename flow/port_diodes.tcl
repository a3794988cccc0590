# ============================================================================
# port_diodes.tcl : antenna diodes at the level's input ports
# ============================================================================

source flow/open.tcl
open_previous

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set diode_master [$db findMaster $port_diode]
if {$diode_master eq "NULL"} {
    error "no cell $port_diode"
}

# The level above sees this one only through its abstract, and the wires
# that it routes to an input can break the antenna ratio at the first gate
# in the merged GDS while the check of either level passes. Each input
# therefore gets a diode inside the level, beside the gate nearest its pin.
# The diodes are kept from repairs, which may remove cells put in by hand.
set placed 0
set unread {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]

    # First gate: the input on the port's net nearest the pin
    set gate NULL
    set nearest 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set cell [$iterm getInst]
        if {[[$cell getMaster] getType] eq "CORE_ANTENNACELL"} continue
        set box [$cell getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x)
                            + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
        if {$gate eq "NULL" || $distance < $nearest} {
            set gate $cell
            set nearest $distance
        }
    }
    # An input that the RTL leaves unread has no gate to protect.
    if {$gate eq "NULL"} {
        lappend unread [$bterm getName]
        continue
    }

    set diode [odb::dbInst_create $block $diode_master port_diode_$placed]
    [$diode findITerm A] connect $net
    set box [$gate getBBox]
    $diode setOrient [$gate getOrient]
    $diode setLocation [$box xMax] [$box yMin]
    $diode setPlacementStatus PLACED
    $diode setDoNotTouch 1
    incr placed
}
puts "port diodes placed: $placed, inputs without a gate: [join $unread]"

global_connect
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

# Distance from each diode to its first gate after legalization
set farthest 0.0
foreach diode [$block getInsts] {
    if {[$diode getMaster] ne $diode_master || ![string match port_diode_* [$diode getName]]} continue
    set net [[$diode findITerm A] getNet]
    set box [$diode getBBox]
    set best -1
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {$cell eq $diode || ![$iterm isInputSignal]} continue
        if {[[$cell getMaster] getType] eq "CORE_ANTENNACELL"} continue
        set other [$cell getBBox]
        set distance [expr {(abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])) / double($dbu)}]
        if {$best < 0 || $distance < $best} {
            set best $distance
        }
    }
    set farthest [expr {max($farthest, $best)}]
}
set record [open $reports/$stage.txt w]
puts $record [format "port diodes      %6d" $placed]
puts $record [format "farthest, um     %6.1f" $farthest]
puts $record "unread inputs    [join $unread]"
close $record
puts [exec cat $reports/$stage.txt]

estimate_parasitics -placement
report_stage_timing

save_stage
