# ============================================================================
# area_fault.tcl : half the slice's standard cells taken away
# ============================================================================

set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
    if {[incr count] % 2} {
        odb::dbInst_destroy $inst
    }
}
