# ============================================================================
# layout_rules.tcl : floorplan, pin, layer and scan rules
# ============================================================================

# Rules of the placed level
source flow/open.tcl
open_previous

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set faults {}

# A planted fault, for the check's own test
if {[info exists ::env(RULES_FAULT)] && $::env(RULES_FAULT) ne ""} {
    source $::env(RULES_FAULT)
}

proc fault {text} {
    lappend ::faults $text
    puts "RULE FAIL  $text"
}

proc pass {text} {
    puts "RULE PASS  $text"
}

proc um {value} {
    expr {double($value) / $::dbu}
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set metal_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

proc layer_range_ok {range} {
    lassign [split $range -] low high
    expr {[lsearch $::metal_order $low] >= 0 && [lsearch $::metal_order $high] >= 0 &&
          [lsearch $::metal_order $high] <= [lsearch $::metal_order Metal5]}
}

foreach {name range} [list signal $signal_layers clock $clock_layers] {
    if {[layer_range_ok $range]} {
        pass "$name layers $range stay within Metal1 to Metal5"
    } else {
        fault "$name layers $range leave Metal1 to Metal5"
    }
}

# Block pins stay on the signal layers, supplies aside.
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[lsearch $metal_order [[$box getTechLayer] getName]] > [lsearch $metal_order Metal5]} {
                incr high_pins
            }
        }
    }
}
if {$high_pins} {
    fault "$high_pins signal pin shapes lie above Metal5"
} else {
    pass "every signal pin lies on Metal5 or below"
}

# Supply pins on the level's own supply layer
set supply_layer [expr {$level eq "tc_slice" ? "TopMetal1" : "TopMetal2"}]
set supply_pins 0
set supply_off  0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            incr supply_pins
            if {[[$box getTechLayer] getName] ne $supply_layer} {
                incr supply_off
            }
        }
    }
}
if {$supply_pins == 0 && $level eq "tc_slice"} {
    fault "the slice has no supply pins"
} elseif {$supply_off} {
    fault "$supply_off supply pin shapes are not on $supply_layer"
} else {
    pass "$supply_pins supply pin shapes on $supply_layer"
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

set die [$block getDieArea]

# The side of the die outline that a pin touches, or "inside"
proc pin_side {bterm} {
    set die $::die
    set bbox [$bterm getBBox]
    if {[$bbox xMin] <= [$die xMin]} { return west }
    if {[$bbox xMax] >= [$die xMax]} { return east }
    if {[$bbox yMin] <= [$die yMin]} { return south }
    if {[$bbox yMax] >= [$die yMax]} { return north }
    return inside
}

proc signal_bterms {} {
    lmap bterm [$::block getBTerms] {
        expr {[[$bterm getNet] getSigType] in {POWER GROUND} ? [continue] : $bterm}
    }
}

if {$level eq "tc_slice"} {
    set wrong 0
    foreach bterm [signal_bterms] {
        if {[pin_side $bterm] ne "south"} {
            incr wrong
        }
    }
    if {$wrong} {
        fault "$wrong slice pins are off the hub edge (south in orientation N)"
    } else {
        pass "every slice pin lies on the hub edge"
    }
} else {
    # The notch's west edge at x = 2k and south edge at y = k
    set notch_x [expr {[$die xMin] + 2 * ([$die xMax] - [$die xMin]) / 3}]
    set notch_y [expr {[$die yMin] + ([$die yMax] - [$die yMin]) / 2}]
    set wrong {}
    set pipe_top {}
    foreach bterm [signal_bterms] {
        set name [$bterm getName]
        set bbox [$bterm getBBox]
        if {[regexp {^(req|ret)(\d)_} $name -> kind pipe]} {
            if {[pin_side $bterm] ne "west"} {
                lappend wrong $name
            }
            dict lappend pipe_top $pipe [$bbox yMin] [$bbox yMax]
        } elseif {[string match m_axi_* $name]} {
            set on_west  [expr {abs([$bbox xMax] - $notch_x) <= 1 && [$bbox yMin] >= $notch_y - 1}]
            set on_south [expr {abs([$bbox yMax] - $notch_y) <= 1 && [$bbox xMin] >= $notch_x - 1}]
            if {!$on_west && !$on_south} {
                lappend wrong $name
            }
        } elseif {[pin_side $bterm] ne "south"} {
            lappend wrong $name
        }
    }
    if {[llength $wrong]} {
        fault "[llength $wrong] top pins are off their edge, first [lrange $wrong 0 4]"
    } else {
        pass "quad and texel pins west, AXI4 pins on the notch, the rest south"
    }

    # Pipe 0 at the north, each pipe's pins above the next pipe's
    set ordered 1
    for {set pipe 0} {$pipe < 3} {incr pipe} {
        set this [dict get $pipe_top $pipe]
        set next [dict get $pipe_top [expr {$pipe + 1}]]
        if {[tcl::mathfunc::min {*}$this] <= [tcl::mathfunc::max {*}$next]} {
            set ordered 0
        }
    }
    if {$ordered} {
        pass "west pins in pipe order, pipe 0 at the north"
    } else {
        fault "west pins are not in pipe order with pipe 0 at the north"
    }
}

# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------

proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

if {$level eq "tc_slice"} {
    # SRAMs are only mirrored, never turned, so their pin edges stay
    # horizontal and face a logic band.
    set srams [sram_instances $block]
    set turned 0
    foreach sram $srams {
        if {[$sram getOrient] ni {R0 MX}} {
            incr turned
        }
    }
    if {[llength $srams] != 7} {
        fault "[llength $srams] SRAMs, 7 expected"
    } elseif {$turned} {
        fault "$turned SRAMs are turned, not only mirrored"
    } else {
        pass "7 SRAMs, each R0 or MX"
    }

    # No standard cell on an SRAM, within its halo in front of the pin edge
    # or in the gap behind it. Half the back-to-back gap is kept on each
    # side, so that a pair's gap counts once in the free area below.
    set core [$block getCoreArea]
    set keepouts {}
    foreach sram $srams {
        set sbox [$sram getBBox]
        set below 0
        set above 0
        foreach iterm [$sram getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin [$iterm getBBox]
            if {[$pin yMin] + [$pin yMax] < [$sbox yMin] + [$sbox yMax]} {
                incr below
            } else {
                incr above
            }
        }
        set halo [expr {round($sram_halo * $dbu)}]
        set back [expr {round($back_gap / 2.0 * $dbu)}]
        set keep [odb::Rect]
        if {$below > $above} {
            $keep init [$sbox xMin] [expr {max([$core yMin], [$sbox yMin] - $halo)}] \
                       [$sbox xMax] [expr {min([$core yMax], [$sbox yMax] + $back)}]
        } else {
            $keep init [$sbox xMin] [expr {max([$core yMin], [$sbox yMin] - $back)}] \
                       [$sbox xMax] [expr {min([$core yMax], [$sbox yMax] + $halo)}]
        }
        lappend keepouts $keep
    }

    # A cell that abuts a keep-out does not lie inside it.
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach keep $keepouts {
            if {[overlaps $box $keep]} {
                incr intruders
                break
            }
        }
    }
    if {$intruders} {
        fault "$intruders cells lie on an SRAM, within its halo of $sram_halo um or behind it"
    } else {
        pass "no cell on an SRAM, in front of its pin edge or behind it"
    }

    # Utilization of the core less the SRAMs and their halos, standard cells
    # at synthesis and after placement
    set free [expr {[um [$core dx]] * [um [$core dy]]}]
    foreach keep $keepouts {
        set free [expr {$free - [um [$keep dx]] * [um [$keep dy]]}]
    }
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} continue
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set placed_use [expr {$cell_area / $free}]
    if {abs($utilization - 0.62) > 1e-6} {
        fault "floorplan utilization setting is $utilization, not 0.62"
    } else {
        pass "floorplan utilization setting 0.62"
    }
    puts [format "RULE NOTE  placed cells use %.1f %% of the core less SRAMs and halos" [expr {100 * $placed_use}]]
} else {
    # Slices: mirrored copies, hub edge facing the strip
    set wanted [dict create]
    foreach {name orient row side} $slices {
        dict set wanted $name [list $orient $row]
    }
    set slice_boxes [dict create]
    dict for {name spec} $wanted {
        lassign $spec orient row
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fault "no slice $name"
            continue
        }
        dict set slice_boxes $name [$inst getBBox]
        if {[$inst getOrient] ne $orient} {
            fault "$name is [$inst getOrient], $orient expected"
            continue
        }
        # The hub edge is the one that holds the slice's signal pins.
        set ibox [$inst getBBox]
        set ys {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} continue
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend ys $y
            }
        }
        set middle [expr {([$ibox yMin] + [$ibox yMax]) / 2}]
        set facing [expr {$row eq "north" ? "south" : "north"}]
        set off 0
        foreach y $ys {
            if {($facing eq "south" && $y > $middle) || ($facing eq "north" && $y < $middle)} {
                incr off
            }
        }
        if {$off} {
            fault "$name has $off pins away from the strip"
        } else {
            pass "$name is $orient with its hub edge facing the strip"
        }
    }

    # Plain channels between neighbouring slices
    foreach {west east} {u_slice0 u_slice1 u_slice2 u_slice3} {
        if {![dict exists $slice_boxes $west] || ![dict exists $slice_boxes $east]} continue
        set gap [um [expr {[[dict get $slice_boxes $east] xMin] - [[dict get $slice_boxes $west] xMax]}]]
        if {$gap > 40.0 || $gap < 0} {
            fault [format "channel between %s and %s is %.2f um, at most 40 allowed" $west $east $gap]
        } else {
            pass [format "channel between %s and %s is %.2f um" $west $east $gap]
        }
    }

    # The notch holds the L2: no cell and no blockage gap there
    set notch [odb::Rect]
    $notch init [expr {$notch_x + 1}] [expr {$notch_y + 1}] [$die xMax] [$die yMax]
    set inside 0
    foreach inst [$block getInsts] {
        if {[overlaps [$inst getBBox] $notch]} {
            incr inside
        }
    }
    set rows_inside 0
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $notch]} {
            incr rows_inside
        }
    }
    if {$inside || $rows_inside} {
        fault "the notch holds $inside cells and $rows_inside rows"
    } else {
        pass "the notch holds no cell and no row"
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set scan_masters [dict values $scan_twins]
set plain_masters [dict keys $scan_twins]
set plain 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $plain_masters} {
        incr plain
    }
}
if {$plain} {
    fault "$plain flip-flops are not scan flip-flops"
} else {
    pass "every flip-flop is a scan flip-flop"
}

# Follow each chain from its scan_in port through SCD and Q, across
# buffers, to its scan_out port. Slice chains at the top pass through the
# slice instance's own scan pins.
proc next_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# The scan input, slice scan pin or scan output that a net reaches through
# buffers and inverter pairs; a functional net can fan out to many loads
# besides its chain's. Only an even number of inverters counts.
proc chain_step {net chain depth {inverted 0}} {
    global scan_masters
    if {!$inverted} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} {
                return [list port $bterm]
            }
        }
    }
    if {$depth > 12} {
        return {}
    }
    set buffers {}
    foreach load [next_loads $net] {
        set inst [$load getInst]
        set master [$inst getMaster]
        set pin [[$load getMTerm] getName]
        if {!$inverted && [$master getName] in $scan_masters && $pin eq "SCD"} {
            return [list flop $inst]
        }
        if {!$inverted && [$master isBlock] && [string match scan_in* $pin]} {
            return [list block [$inst findITerm [string map {scan_in scan_out} $pin]]]
        }
        if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
            lappend buffers [list $inst X $inverted]
        } elseif {[regexp {^sg13g2_inv_} [$master getName]]} {
            lappend buffers [list $inst Y [expr {!$inverted}]]
        }
    }
    foreach entry $buffers {
        lassign $entry inst output parity
        set found [chain_step [[$inst findITerm $output] getNet] $chain [expr {$depth + 1}] $parity]
        if {[llength $found]} {
            return $found
        }
    }
    return {}
}

proc follow_chain {chain} {
    global block
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set clocks {}
    for {set step 0} {$step < 100000} {incr step} {
        set found [chain_step $net $chain 0]
        if {![llength $found]} {
            if {[info exists ::env(RULES_DEBUG)]} {
                puts "stuck at net [$net getName]: [lmap i [$net getITerms] {list [[$i getInst] getName] [[[$i getInst] getMaster] getName] [[$i getMTerm] getName]}]"
            }
            return [list broken $flops [lsort -unique $clocks]]
        }
        lassign $found kind object
        switch $kind {
            port {
                return [list ok $flops [lsort -unique $clocks]]
            }
            flop {
                lappend flops $object
                lappend clocks [clock_root [[$object findITerm CLK] getNet]]
                set net [[$object findITerm Q] getNet]
            }
            block {
                lappend clocks block
                set net [$object getNet]
            }
        }
        if {$net eq "NULL"} {
            return [list broken $flops [lsort -unique $clocks]]
        }
    }
    return [list loop $flops $clocks]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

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

set chained 0
set total_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        incr total_flops
    }
}
dict for {chain clock} $scan_chains {
    lassign [follow_chain $chain] verdict flops clocks
    incr chained [llength $flops]
    if {$verdict ne "ok"} {
        fault "chain $chain is $verdict after [llength $flops] flip-flops"
    } elseif {[llength [lsearch -all -inline -not $clocks $clock]]} {
        fault "chain $chain mixes clocks: $clocks"
    } elseif {[llength $flops] && [string match $sync_first_stage [[lindex $flops end] getName]]} {
        fault "chain $chain ends on a synchronizer's first stage"
    } else {
        pass "chain $chain: [llength $flops] flip-flops on $clock"
    }
}
if {$level eq "mooreite_tc"} {
    for {set chain 0} {$chain < 16} {incr chain} {
        lassign [follow_chain $chain] verdict flops clocks
        if {$verdict ne "ok" || $clocks ne "block"} {
            fault "slice chain $chain does not pass through its slice: $verdict $clocks"
        }
    }
    pass "slice chains 0 to 15 checked"
}
if {$chained != $total_flops} {
    fault "chains hold $chained of $total_flops scan flip-flops"
} else {
    pass "chains hold all $total_flops scan flip-flops"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $faults]} {
    puts "RULES FAILED: [llength $faults]"
    exit 1
}
puts "RULES PASSED"
