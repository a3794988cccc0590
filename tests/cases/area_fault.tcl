# ============================================================================
# area_fault.tcl : half the cells gone, the top SRAM's pins north
# ============================================================================

set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
    set held 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
            set held 1
        }
    }
    if {$held} continue
    if {[incr count] % 2} {
        odb::dbInst_destroy $inst
    }
}

# The top SRAM mirrored, so that its pin edge faces the core edge
set top NULL
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {$top eq "NULL" || [[$inst getBBox] yMax] > [[$top getBBox] yMax]} {
        set top $inst
    }
}
$top setPlacementStatus PLACED
$top setOrient [expr {[$top getOrient] eq "R0" ? "MX" : "R0"}]
