# ============================================================================
# slice_area.tcl : slice utilization and the outline it gives
# ============================================================================

source flow/settings/platform.tcl
if {![info exists ::env(SLICE_VIEWS)]} {
    set ::env(SLICE_VIEWS) ""
}

set database $::env(AREA_DB)
if {![file readable $database]} {
    puts "AREA ERROR missing database '$database'"
    exit 1
}
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    expr {double($value) / $::dbu}
}

# A planted fault, for the check's own test
if {[info exists ::env(AREA_FAULT)] && $::env(AREA_FAULT) ne ""} {
    source $::env(AREA_FAULT)
}

set failures 0
proc item {verdict name figure text} {
    if {$verdict ne "PASS"} {
        incr ::failures
    }
    puts "AREA $verdict $name $figure $text"
}

# ----------------------------------------------------------------------------
# Settings of both levels
# ----------------------------------------------------------------------------

source flow/settings/tc_slice.tcl
set target [expr {$::env(AREA_TARGET) / 100.0}]
if {abs($utilization - $target) > 1e-6} {
    puts "AREA NOTE the floorplan sizes the slice for [expr {100 * $utilization}] %"
}
set slice_edge  $core_margin

source flow/settings/mooreite_tc.tcl
set top_edge    $core_margin

# ----------------------------------------------------------------------------
# Core less SRAMs and their halos
# ----------------------------------------------------------------------------

# An SRAM keeps out its halo in front of its pin edge and half the
# back-to-back gap behind it, cut at the core edge, so that a pair's gap
# counts once.
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

set boxes {}
set sram_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr sram_count
    set box [$inst getBBox]
    set below 0
    set above 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {[$pin yMin] + [$pin yMax] < [$box yMin] + [$box yMax]} {
            incr below
        } else {
            incr above
        }
    }
    set south [expr {$below > $above ? $sram_halo : $back_gap / 2.0}]
    set north [expr {$below > $above ? $back_gap / 2.0 : $sram_halo}]
    lappend boxes [list \
        [expr {max($core_x0, [um [$box xMin]])}] \
        [expr {max($core_y0, [um [$box yMin]] - $south)}] \
        [expr {min($core_x1, [um [$box xMax]])}] \
        [expr {min($core_y1, [um [$box yMax]] + $north)}]]
}
if {$sram_count != 7} {
    puts "AREA ERROR $sram_count SRAMs in $database, 7 expected"
    exit 1
}

# Union of the boxes over the grid of their edges
proc union_area {boxes} {
    set xs [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
    set ys [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x0 [lindex $xs $i]
        set x1 [lindex $xs [expr {$i + 1}]]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y0 [lindex $ys $j]
            set y1 [lindex $ys [expr {$j + 1}]]
            foreach box $boxes {
                lassign $box bx0 by0 bx1 by1
                if {$bx0 <= $x0 && $x1 <= $bx1 && $by0 <= $y0 && $y1 <= $by1} {
                    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
                    break
                }
            }
        }
    }
    return $area
}
set keepout   [union_area $boxes]

# The floorplan sized the slice for its own reckoning of the keep-out, which
# the layout must still have.
set record [file join [file dirname $database] reports floorplan.txt]
if {![file readable $record]} {
    puts "AREA ERROR missing floorplan record '$record'"
    exit 1
}
set file [open $record]
set found [regexp -line {^SRAM keep-out\s+([0-9.]+) mm2} [read $file] -> planned]
close $file
if {!$found} {
    puts "AREA ERROR no SRAM keep-out line in '$record'"
    exit 1
}
set planned [expr {$planned * 1e6}]
item [expr {abs($keepout - $planned) <= 0.001 * $planned ? "PASS" : "FAIL"}] keepout \
    [format %.0f $keepout] [format "um2 of SRAMs and halos, %.0f um2 in the floorplan's record" $planned]
set free_area [expr {$core_area - $keepout}]
set stack_height [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] -
                        [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]}]

# ----------------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------------

# Fill and decap cells are left out. The kit has no well taps, and any tap
# cell would count as a cell. Antenna diodes count as cells.
set cell_area 0.0
set cells 0
set taps 0
set diode_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set name [$master getName]
    if {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
        set fill_area [expr {$fill_area + $area}]
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
        incr taps
    }
    if {[string match sg13g2_antenna* $name]} {
        set diode_area [expr {$diode_area + $area}]
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
}
if {$cells == 0} {
    puts "AREA ERROR no standard cell in $database"
    exit 1
}

set used [expr {$cell_area / $free_area}]
puts [format "AREA NOTE core %.2f x %.2f um, %.4f mm2; SRAMs and halos %.4f mm2; free %.4f mm2" \
          [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] [expr {$core_area / 1e6}] \
          [expr {$keepout / 1e6}] [expr {$free_area / 1e6}]]
puts [format "AREA NOTE %d cells, %.4f mm2, of which %d well taps and %.4f mm2 of antenna diodes;\
              fill and decap %.4f mm2 left out" \
          $cells [expr {$cell_area / 1e6}] $taps [expr {$diode_area / 1e6}] [expr {$fill_area / 1e6}]]
puts [format "AREA NOTE without the cell-free channel of %.2f um as well, the cells use %.1f %%" \
          $sram_channel [expr {100.0 * $cell_area / ($free_area - $sram_channel * ($core_y1 - $core_y0))}]]
# The target is met within half a point either way.
set tolerance 0.005
item [expr {abs($used - $target) <= $tolerance ? "PASS" : "FAIL"}] utilization [format %.2f [expr {100.0 * $used}]] \
    [format "%% of the core less SRAMs and halos, target %.0f %% within %.1f points" \
         [expr {100.0 * $target}] [expr {100.0 * $tolerance}]]

# ----------------------------------------------------------------------------
# Outline at the target utilization
# ----------------------------------------------------------------------------

# The core that holds these cells at the target beside the same SRAMs and
# halos, shaped as the floorplan shapes it: a slice and half a channel
# across the long leg match a slice and the strip under the notch down the
# box, so the box is 3k by 2k with nothing to spare.
set site_width [um [[[ord::get_db] findMaster sg13g2_fill_1] getWidth]]
set row_height [um [[[ord::get_db] findMaster sg13g2_inv_1] getHeight]]
proc whole {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}
set slice_margin_x [whole $slice_edge $site_width]
set slice_margin_y [whole $slice_edge $row_height]
set top_margin_x   [whole $top_edge $site_width]
set top_margin_y   [whole $top_edge $row_height]
set half_channel   [expr {floor($channel / 2.0 / $site_width) * $site_width}]

proc outline {core_width core_height} {
    global slice_margin_x slice_margin_y top_margin_x top_margin_y half_channel strip_notch outline_grid
    set width  [expr {$core_width + 2 * $slice_margin_x}]
    set height [expr {$core_height + 2 * $slice_margin_y}]
    set k [expr {max($width + $half_channel + $top_margin_x, $height + 2 * $top_margin_y + $strip_notch)}]
    set k [whole $k $outline_grid]
    list $width $height $k [expr {5.0 * $k * $k / 1e6}]
}

set needed [expr {$cell_area / $target + $keepout}]
set across [expr {2 * $top_margin_y + $strip_notch + 2 * $slice_margin_y -
                  $half_channel - $top_margin_x - 2 * $slice_margin_x}]
set core_height [expr {(-$across + sqrt($across * $across + 4 * $needed)) / 2.0}]
if {$core_height < $stack_height} {
    puts [format "AREA NOTE the SRAM stack needs %.2f um, more than the %.2f um that the shape gives" \
              $stack_height $core_height]
    set core_height $stack_height
}
set core_width [expr {$needed / $core_height}]
lassign [outline $core_width $core_height] width height k l_area
puts [format "AREA OUTLINE at %.0f %%: slice core %.2f x %.2f um (%.4f mm2), slice %.2f x %.2f um,\
              k %.1f um, box %.1f x %.1f um, L %.3f mm2, strip under the notch %.0f um" \
          [expr {100.0 * $target}] $core_width $core_height [expr {$needed / 1e6}] $width $height \
          $k [expr {3 * $k}] [expr {2 * $k}] $l_area $strip_notch]

lassign [outline [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]] width height k l_area
puts [format "AREA OUTLINE as built: slice %.2f x %.2f um, k %.1f um, box %.1f x %.1f um, L %.3f mm2" \
          $width $height $k [expr {3 * $k}] [expr {2 * $k}] $l_area]

puts [expr {$failures ? "AREA FAILED" : "AREA PASSED"}]
exit [expr {$failures ? 1 : 0}]
