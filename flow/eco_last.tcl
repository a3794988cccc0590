# ============================================================================
# eco_last.tcl : last setup repairs of the status path ECO
# ============================================================================

# The timing ECO holds every frozen cell, so a path of frozen cells that
# still misses setup can change only at the ECO's own cells. Two of those
# can end such a miss. A slice input's pin buffer that takes a slow edge
# from a long frozen wire moves halfway along that wire, as a stronger
# cell. A new end buffer of the clock tree whose parent net clocks a path
# that misses moves beside that net's driver, so that its wire delays only
# its own sinks. No frozen cell moves.

source flow/open.tcl
open_previous
source flow/settings/$::env(ECO_LEVEL).tcl

set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set record [open $reports/$stage.txt w]

proc note {line} {
    puts $::record $line
    flush $::record
    puts "eco last: $line"
}

# ----------------------------------------------------------------------------
# Wires as sign-off reads them
# ----------------------------------------------------------------------------

# As in the pin stage: the kit's cut resistances, and the capacitance
# scaled for each corner
proc read_wires {} {
    global platform build_dir stage corners cut_resistance corner_capacitance tech
    foreach {layer ohms} $cut_resistance {
        [$tech findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build_dir/$stage.wires.spef
    set file [open $build_dir/$stage.wires.spef]
    set text [read $file]
    close $file
    foreach {corner cell_lib sram_suffix} $corners {
        set scale [dict get $corner_capacitance $corner]
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
            error "eco last: no capacitance unit of 1 PF in $stage.wires.spef"
        }
        set file [open $build_dir/$stage.wires.$corner.spef w]
        puts -nonewline $file $scaled
        close $file
    }
    read_constraints
    foreach {corner cell_lib sram_suffix} $corners {
        read_spef -corner $corner $build_dir/$stage.wires.$corner.spef
    }
    file delete $build_dir/$stage.wires.spef {*}[lmap {corner cell_lib sram_suffix} $corners {
        set corner $build_dir/$stage.wires.$corner.spef
    }]
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets of the clock tree above a clock pin, from its leaf to the root
proc clock_nets {iterm} {
    set nets {}
    while {$iterm ne "NULL"} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        lappend nets $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} break
        set iterm $input
    }
    return $nets
}

proc find_iterm {name} {
    set cut [string last / $name]
    set inst [$::block findInst [string range $name 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
        return NULL
    }
    return [$inst findITerm [string range $name [expr {$cut + 1}] end]]
}

# ----------------------------------------------------------------------------
# Repairs
# ----------------------------------------------------------------------------

# A pin buffer's input wire worth halving, and the cell that then drives
# the half to the pin
set pin_wire_least_load 0.1     ;# pF
set pin_buffer_halfway  sg13g2_buf_8
set halfway [$db findMaster $pin_buffer_halfway]
set pin_buffer_pattern  ${eco_name}_pin_in*
set clock_buffer_pattern ${eco_name}_clock_buffer_*

read_wires
set statuses [dict create]
foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
}
set misses [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0]
note [format "setup %.3f ns (total %.3f ns) at %d ends before" [worst_slack -max] \
          [total_negative_slack -max] [llength $misses]]

remove_fillers
global_route -start_incremental
set touched [dict create]

# A port whose net drives its buffer and other cells too meets logic with
# no buffer between, which sign-off refuses: the patch joined its new
# loads to the port net. They move behind the buffer, which drives the
# same level.
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set buffers {}
    set others {}
    foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {![$load isInputSignal] || [$master getType] eq "CORE_ANTENNACELL"} continue
        if {[string match sg13g2_buf_* [$master getName]]} {
            lappend buffers $load
        } else {
            lappend others $load
        }
    }
    if {[llength $buffers] != 1 || ![llength $others]} continue
    set buffer [[lindex $buffers 0] getInst]
    set behind [[$buffer findITerm X] getNet]
    foreach load $others {
        $load disconnect
        $load connect $behind
    }
    dict set touched [$net getName] $net
    dict set touched [$behind getName] $behind
    note "port [$bterm getName]: [llength $others] loads moved behind its buffer [$buffer getName]"
}

# Loads near the limit. Sign-off's extraction read one net 0.9 % above this
# stage's, so the nets within the margin get buffers. No cell is resized.
set last_cap_margin 3           ;# percent of the load limits
set existing [dict create]
set held {}
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
repair_design -slew_margin 0 -cap_margin $last_cap_margin
foreach inst $held {
    $inst setDoNotTouch 0
}
foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]]} continue
    foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "SIGNAL"} {
            dict set touched [[$pin getNet] getName] [$pin getNet]
        }
    }
    note "load buffer [$inst getName] ([[$inst getMaster] getName])"
}
set changes {}
set seen [dict create]
foreach path_end $misses {
    set end [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]

    # Pin buffers on the path. A held inverter that drives a long wire to a
    # pin buffer gives it a slow edge, and the buffer's delay grows with
    # that edge more than with its own load: sg13g2_buf_4 took 0.40 ns with
    # a 0.32 ns edge on 0.19 pF, and sg13g2_buf_8 in its place was slower,
    # since its larger input loads the same wire. Halfway along the wire,
    # each cell drives half of it, and the stronger cell drives the half to
    # the pin, where sg13g2_buf_4 gained nothing over the held inverter.
    # The slice pin takes a slower edge than the budget's driving cell gives
    # at the pin, so its margin falls, which the flat check judges.
    foreach point [get_property $path_end points] {
        set iterm [find_iterm [get_full_name [get_property $point pin]]]
        if {$iterm eq "NULL"} continue
        set inst [$iterm getInst]
        if {![string match $pin_buffer_pattern [$inst getName]]} continue
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        set wire [[$inst findITerm A] getNet]
        set driver [$wire getFirstOutput]
        if {$driver eq "NULL"} continue
        sta::redirect_string_begin
        report_net -digits 4 [$wire getName]
        set text [sta::redirect_string_end]
        if {![regexp {Total capacitance:\s*([0-9.]+)} $text -> load]} {
            error "eco last: no load in the report of net [$wire getName]"
        }
        if {$load < $pin_wire_least_load} continue
        lassign [centre [[$driver getInst] getBBox]] driver_x driver_y
        lassign [centre [$inst getBBox]] x y
        set box [$inst getBBox]
        lappend changes [list $inst [$inst getMaster] [$inst getLocation] [$inst getOrient] $end $slack]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster $halfway
        $inst setDoNotTouch $held
        $inst setLocation [expr {($x + $driver_x - [$halfway getWidth]) / 2}] [expr {($y + $driver_y) / 2 - [$box dy] / 2}]
        $inst setPlacementStatus PLACED
        dict unset statuses [$inst getName]
        foreach pin [$inst getITerms] {
            if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "SIGNAL"} {
                dict set touched [[$pin getNet] getName] [$pin getNet]
            }
        }
        note [format "pin buffer %s to %s halfway along the %.3f pF wire from %s, on the path to %s, slack %.3f ns" \
                  [$inst getName] $pin_buffer_halfway $load [[$driver getInst] getName] $end $slack]
    }

    # New end buffers on the nets that clock the path's two registers
    set clock_pins {}
    set points [get_property $path_end points]
    foreach pin [list [get_property [lindex $points 0] pin] [get_property [lindex $points end] pin]] {
        set name [get_full_name $pin]
        set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} continue
        set clock [$inst findITerm [expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]]
        if {$clock ne "NULL"} {
            lappend clock_pins $clock
        }
    }
    foreach clock $clock_pins {
        foreach net [clock_nets $clock] {
            if {[$net getFirstOutput] eq "NULL"} continue
            lassign [centre [[[$net getFirstOutput] getInst] getBBox]] x y
            foreach load [$net getITerms] {
                set buffer [$load getInst]
                if {![string match $clock_buffer_pattern [$buffer getName]]} continue
                if {![dict exists $statuses [$buffer getName]]} continue
                lappend changes [list $buffer [$buffer getMaster] [$buffer getLocation] [$buffer getOrient] $end $slack]
                set width [[$buffer getMaster] getWidth]
                $buffer setLocation [expr {$x - $width / 2}] $y
                $buffer setPlacementStatus PLACED
                dict unset statuses [$buffer getName]
                dict set touched [$net getName] $net
                set output [[$buffer findITerm X] getNet]
                dict set touched [$output getName] $output
                note [format "clock end buffer %s beside the driver of %s, which clocks the path to %s" \
                          [$buffer getName] [$net getName] $end]
            }
        }
    }
}

# Legal places for the changed cells alone, and their nets routed again
proc place_and_route {} {
    global block statuses touched reports stage
    foreach inst [$block getInsts] {
        if {[dict exists $statuses [$inst getName]] && [dict get $statuses [$inst getName]] ne "FIXED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[dict exists $statuses [$inst getName]]} {
            $inst setPlacementStatus [dict get $statuses [$inst getName]]
        }
    }
    check_placement
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    note "[dict size $touched] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $reports/$stage.drc.rpt -verbose 1
    stage_hook eco_route
    set touched [dict create]
}

proc end_slack {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports $name]
    }
    return [get_property $pin slack_max]
}

place_and_route
read_wires

# A change whose path lost slack, for a longer wire than the one that it
# mends, goes back to its cell and place, and its nets are routed again.
set undone 0
foreach change $changes {
    lassign $change inst master location orient end before
    set after [end_slack $end]
    if {$after >= $before} continue
    if {!$undone} {
        global_route -start_incremental
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $held
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] in {SIGNAL CLOCK}} {
            dict set touched [[$pin getNet] getName] [$pin getNet]
        }
    }
    note [format "%s back to %s, the path to %s went from %.3f to %.3f ns" [$inst getName] \
              [$master getName] $end $before $after]
    incr undone
}
if {$undone} {
    place_and_route
}

set antennas [check_antennas -report_file $reports/$stage.antenna.rpt]
note "antenna violations $antennas"
filler_placement $fillers
global_connect
check_placement
report_router_violations
note "router violations [detailed_route_num_drvs]"

read_wires
note [format "setup %.3f ns (total %.3f ns), hold %.3f ns after" [worst_slack -max] \
          [total_negative_slack -max] [worst_slack -min]]
close $record

save_stage
read_wires
report_stage_timing
