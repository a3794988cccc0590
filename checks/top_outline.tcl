# ============================================================================
# top_outline.tcl : channels between slices and the area of the L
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
set area_limit    $::env(L_AREA_LIMIT)

proc um {value} {
    expr {double($value) / $::dbu}
}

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
# Area of the L
# ----------------------------------------------------------------------------

# The die is the L itself, the box less the notch that holds the L2, so its
# polygon gives the area.
set points [[$block getDieAreaPolygon] getPoints]
if {[llength $points] < 4} {
    puts "OUTLINE ERROR the die of $database is no polygon"
    exit 1
}
set twice 0.0
for {set i 0} {$i < [llength $points]} {incr i} {
    lassign [lindex $points $i] x0 y0
    lassign [lindex $points [expr {($i + 1) % [llength $points]}]] x1 y1
    set twice [expr {$twice + [um $x0] * [um $y1] - [um $x1] * [um $y0]}]
}
set l_area [expr {abs($twice) / 2.0 / 1e6}]
set die [$block getDieArea]
set box_area [expr {[um [$die dx]] * [um [$die dy]] / 1e6}]
puts [format "OUTLINE NOTE box %.1f x %.1f um, %.3f mm2, %d corners, notch %.3f mm2" \
          [um [$die dx]] [um [$die dy]] $box_area [llength $points] [expr {$box_area - $l_area}]]
item [expr {$l_area <= $area_limit ? "PASS" : "FAIL"}] l_area [format %.3f $l_area] \
    "mm2, at most $area_limit mm2"

puts [expr {$failures ? "OUTLINE FAILED" : "OUTLINE PASSED"}]
exit [expr {$failures ? 1 : 0}]
