# ============================================================================
# rules_fault_slice.tcl : deliberate faults for the slice's layout rules
# ============================================================================

# One SRAM turned, one pin moved off the hub edge and one chain cut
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
