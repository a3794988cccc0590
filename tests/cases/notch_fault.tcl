# ============================================================================
# notch_fault.tcl : the notch cut 10 um too deep
# ============================================================================

set heights [lsort -unique -integer [lmap point $points {lindex $point 1}]]
set floor [lindex $heights 1]
set points [lmap point $points {
    lassign $point x y
    list $x [expr {$y == $floor ? $y - 10 * $dbu : $y}]
}]
