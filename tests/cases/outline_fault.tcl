# ============================================================================
# outline_fault.tcl : slice 1 moved 40 um east
# ============================================================================

set slice [$block findInst u_slice1]
lassign [$slice getLocation] x y
$slice setPlacementStatus PLACED
$slice setLocation [expr {$x + 40 * $dbu}] $y
