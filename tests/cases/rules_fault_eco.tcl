# ============================================================================
# rules_fault_eco.tcl : the top's rule faults on the ECO's layout
# ============================================================================

# The ECO keeps the frozen cells fixed in place, so they are released before
# the top's faults move one.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}
source tests/cases/rules_fault_top.tcl
