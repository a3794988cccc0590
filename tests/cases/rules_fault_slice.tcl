# ============================================================================
# rules_fault_slice.tcl : deliberate faults for the slice's layout rules
# ============================================================================

# One SRAM turned, one pin moved off the hub edge, one chain cut and one
# cell moved into the halo in front of an SRAM's pin edge
set sram [lindex [sram_instances $block] 0]
$sram setPlacementStatus PLACED
$sram setOrient R90

set pin [lindex [[$block findBTerm quad_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set height [expr {[[$block getDieArea] yMax]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 [expr {$height / 2}] 200 [expr {$height / 2 + 200}]

foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        [$inst findITerm SCD] disconnect
        break
    }
}

set sram [lindex [sram_instances $block] 1]
set box  [$sram getBBox]
set pins [lmap iterm [$sram getITerms] {
    expr {[[$iterm getMTerm] getSigType] in {POWER GROUND} ? [continue] : [$iterm getBBox]}
}]
set pin  [lindex $pins 0]
foreach inst [$block getInsts] {
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
        set height [[$inst getMaster] getHeight]
        if {[$pin yMin] + [$pin yMax] < [$box yMin] + [$box yMax]} {
            $inst setLocation [$pin xMin] [expr {[$box yMin] - $height - $dbu}]
        } else {
            $inst setLocation [$pin xMin] [expr {[$box yMax] + $dbu}]
        }
        break
    }
}
