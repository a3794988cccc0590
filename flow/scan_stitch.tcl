# ============================================================================
# scan_stitch.tcl : scan chains by location, one clock each
# ============================================================================

source flow/open.tcl
open_previous

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Flip-flops by clock
# ----------------------------------------------------------------------------

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The clock port behind a clock pin, through clock gates and buffers
proc clock_root {net} {
    global clock_roots
    if {[info exists clock_roots($net)]} {
        return $clock_roots($net)
    }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    set driver [net_driver $net]
    if {$root eq "" && $driver ne "NULL"} {
        set inst [$driver getInst]
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set root [clock_root [$input getNet]]
                break
            }
        }
    }
    set clock_roots($net) $root
    return $root
}

set scan_masters [dict values $scan_twins]
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    dict lappend flops_by_clock $root $inst
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Order along a serpentine of horizontal bands, then cut into chains of
# equal length, so that each chain covers one stretch of the core.
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# The old driver of a scan output, a tie cell behind a buffer, goes once
# nothing else reads it.
proc remove_unread_drivers {net} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_unread_drivers $input
    }
}

set band [expr {round($scan_band * $dbu)}]
set record [open $reports/scan_stitch.txt w]
dict for {clock flops} $flops_by_clock {
    set chains [dict keys [dict filter $scan_chains value $clock]]
    if {![llength $chains]} {
        error "scan stitch: [llength $flops] flip-flops on clock '$clock', which has no chain"
    }
    set ordered [serpentine $flops $band]
    set count   [llength $chains]
    set total   [llength $ordered]
    for {set index 0} {$index < $count} {incr index} {
        set chain [lindex $chains $index]
        set first [expr {$index * $total / $count}]
        set last  [expr {($index + 1) * $total / $count - 1}]
        set members [lrange $ordered $first $last]

        # A chain never ends on a synchronizer's first stage.
        if {[string match $sync_first_stage [[lindex $members end] getName]]} {
            set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
        }

        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach inst $members {
            set scan_data [$inst findITerm SCD]
            $scan_data disconnect
            $scan_data connect $previous
            set previous [[$inst findITerm Q] getNet]
        }

        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set old_net [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $previous
        remove_unread_drivers $old_net

        puts $record [format "chain %2d  clock %-8s  %5d flip-flops  first %s  last %s" \
            $chain $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
    }
}
close $record
puts [exec cat $reports/scan_stitch.txt]

save_stage
