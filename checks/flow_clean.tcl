# ============================================================================
# flow_clean.tcl : legality, supplies and slack of a level's last stage
# ============================================================================

# Fails on an illegal placement or macro, an unconnected supply pin, global
# routing overflow, or negative setup slack, unless signoff/pending lists the
# miss under this check's own key for the level.

source flow/open.tcl
open_previous

set block [ord::get_db_block]
set faults {}

proc pending_row {key} {
    set file [open signoff/pending]
    set text [read $file]
    close $file
    foreach line [split $text \n] {
        if {[lindex $line 0] eq $key} {
            return $line
        }
    }
    return ""
}

proc judge {key ok text} {
    if {$ok} {
        puts "FLOW PASS  $text"
    } elseif {[pending_row $key] ne ""} {
        puts "FLOW OPEN  $text (listed as $key)"
    } else {
        puts "FLOW FAIL  $text"
        lappend ::faults $text
    }
}

# ----------------------------------------------------------------------------
# Placement and macros
# ----------------------------------------------------------------------------

set illegal [catch {check_placement -verbose} message]
judge flow_placement_$level [expr {!$illegal}] "standard cells placed legally"

set die [$block getDieArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set bad {}
foreach macro $macros {
    set box [$macro getBBox]
    if {![$macro isPlaced] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend bad [$macro getName]
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend bad "[$first getName]+[$second getName]"
        }
    }
}
judge flow_macros_$level [expr {![llength $bad]}] "[llength $macros] macros placed inside the die without overlap ($bad)"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
judge flow_supplies_$level [expr {$open_supplies == 0}] "$open_supplies unconnected supply pins"

# ----------------------------------------------------------------------------
# Routing and slack
# ----------------------------------------------------------------------------

set reports_dir $::env(BUILD_DIR)/reports
set last [file rootname [file tail $::env(PREVIOUS)]]

# Before detailed routing the congestion report judges the wiring, after it
# the router's own check and a count of nets without wires.
set congestion $reports_dir/$last.congestion.rpt
set drc_file   $reports_dir/$last.drc.txt
if {$last eq "global_route"} {
    if {![file exists $congestion]} {
        puts "FLOW FAIL  no congestion report $congestion"
        exit 1
    }
    set file [open $congestion]
    set overflow [regexp -all {violation type} [read $file]]
    close $file
    judge flow_overflow_$level [expr {$overflow == 0}] "$overflow global routing congestion areas"
} else {
    if {![file exists $drc_file]} {
        puts "FLOW FAIL  no router check $drc_file"
        exit 1
    }
    set file [open $drc_file]
    set text [read $file]
    close $file
    if {![regexp {router_violations\s+(\d+)} $text -> markers]} {
        puts "FLOW FAIL  no router violation count in $drc_file"
        exit 1
    }
    judge flow_drc_$level [expr {$markers == 0}] "$markers router violations"

    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            incr unrouted
        }
    }
    judge flow_unrouted_$level [expr {$unrouted == 0}] "$unrouted signal nets without wires"
}

set summary_file $reports_dir/$last.summary
if {![file exists $summary_file]} {
    puts "FLOW FAIL  no timing summary $summary_file"
    exit 1
}
set file [open $summary_file]
set summary [read $file]
close $file
if {![regexp {wns (\S+)} $summary -> wns]} {
    puts "FLOW FAIL  no worst slack in $summary_file"
    exit 1
}
judge flow_setup_$level [expr {$wns >= 0}] [format "worst setup slack %.3f ns at %s" $wns $last]

if {[llength $faults]} {
    puts "FLOW FAILED: [llength $faults]"
    exit 1
}
puts "FLOW CLEAN"
