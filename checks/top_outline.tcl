# ============================================================================
# top_outline.tcl : channels between slices and the shape of the L
# ============================================================================

set database $::env(OUTLINE_DB)
if {![file readable $database]} {
    puts "OUTLINE ERROR missing database '$database'"
    exit 1
}
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set channel_limit $::env(CHANNEL_LIMIT)

proc um {value} {
    expr {double($value) / $::dbu}
}

set points [[$block getDieAreaPolygon] getPoints]
set die    [$block getDieArea]

# A planted fault, for the check's own test
if {[info exists ::env(OUTLINE_FAULT)] && $::env(OUTLINE_FAULT) ne ""} {
    source $::env(OUTLINE_FAULT)
}

set failures 0
proc item {verdict name figure text} {
    if {$verdict ne "PASS"} {
        incr ::failures
    }
    puts "OUTLINE $verdict $name $figure $text"
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

set slices [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "tc_slice" ? [$inst getName] : [continue]}
}]]
if {[llength $slices] != 4} {
    puts "OUTLINE ERROR [llength $slices] slices in $database, 4 expected"
    exit 1
}

# Slices side by side in one row face each other across a channel, the
# nearest neighbour on each side. Slices of the two rows face each other
# across the strip, which is sized from its wires instead.
set channels 0
foreach west $slices {
    set box [[$block findInst $west] getBBox]
    set nearest ""
    foreach east $slices {
        set other [[$block findInst $east] getBBox]
        set beside [expr {[$other yMin] < [$box yMax] && [$box yMin] < [$other yMax]}]
        if {!$beside || [$other xMin] < [$box xMax]} continue
        set gap [um [expr {[$other xMin] - [$box xMax]}]]
        if {$nearest eq "" || $gap < [lindex $nearest 1]} {
            set nearest [list $east $gap]
        }
    }
    if {$nearest eq ""} continue
    lassign $nearest east gap
    incr channels
    item [expr {$gap <= $channel_limit ? "PASS" : "FAIL"}] channel/$west/$east [format %.2f $gap] \
        "um wide, at most $channel_limit um"
}
if {$channels == 0} {
    item FAIL channels 0 "no two slices stand side by side"
}

foreach upper $slices {
    set box [[$block findInst $upper] getBBox]
    foreach lower $slices {
        set other [[$block findInst $lower] getBBox]
        set above [expr {[$other xMin] < [$box xMax] && [$box xMin] < [$other xMax]}]
        if {!$above || [$other yMax] > [$box yMin]} continue
        puts [format "OUTLINE NOTE %s and %s face each other across %.2f um of strip" \
                  $upper $lower [um [expr {[$box yMin] - [$other yMax]}]]]
    }
}

# ----------------------------------------------------------------------------
# Proportions of the L
# ----------------------------------------------------------------------------

# The die is the L itself: a 3:2 box less the northeast notch that holds
# the L2, a third of the box wide and half of it high. Sign-off judges the
# L's area.
if {[llength $points] != 6} {
    puts "OUTLINE ERROR the die of $database has [llength $points] corners, 6 expected"
    exit 1
}
set box_x [um [$die xMin]]
set box_y [um [$die yMin]]
set width  [um [$die dx]]
set height [um [$die dy]]
puts [format "OUTLINE NOTE box %.1f x %.1f um, k %.1f um" $width $height [expr {$width / 3.0}]]

set grid [expr {1.0 / $dbu}]
item [expr {abs($width - 1.5 * $height) <= $grid ? "PASS" : "FAIL"}] box_ratio \
    [format %.4f [expr {$width / $height}]] "width to height, 1.5 expected"

# The six corners of the L
set expected [list \
    [list 0 0] [list $width 0] [list $width [expr {$height / 2.0}]] \
    [list [expr {$width * 2.0 / 3.0}] [expr {$height / 2.0}]] \
    [list [expr {$width * 2.0 / 3.0}] $height] [list 0 $height]]
set corners [lmap point $points {
    lassign $point x y
    list [expr {[um $x] - $box_x}] [expr {[um $y] - $box_y}]
}]
set misplaced 0
foreach corner $expected {
    set found 0
    foreach point $corners {
        lassign $point x y
        if {abs($x - [lindex $corner 0]) <= 0.5 && abs($y - [lindex $corner 1]) <= 0.5} {
            set found 1
        }
    }
    if {!$found} {
        incr misplaced
        puts [format "OUTLINE NOTE no corner at %.1f, %.1f um" {*}$corner]
    }
}
item [expr {$misplaced == 0 ? "PASS" : "FAIL"}] notch $misplaced \
    "corners away from a notch of a third by a half at the northeast"

puts [expr {$failures ? "OUTLINE FAILED" : "OUTLINE PASSED"}]
exit [expr {$failures ? 1 : 0}]
