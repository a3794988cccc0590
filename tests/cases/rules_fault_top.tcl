# ============================================================================
# rules_fault_top.tcl : deliberate faults for the top's layout rules
# ============================================================================

# Slice 1 mirrored away from its orientation, and a hub cell moved into the
# notch
set slice [$block findInst u_slice1]
$slice setPlacementStatus PLACED
$slice setOrient MY

set die [$block getDieArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        $inst setLocation [expr {[$die xMax] - 20000}] [expr {[$die yMax] - 20000}]
        break
    }
}
