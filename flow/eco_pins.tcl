# ============================================================================
# eco_pins.tcl : buffers at slice pins over budget, and last timing repair
# ============================================================================

# The slice is closed with 0.1 pF on every output and sg13g2_buf_4 driving
# every input (its constraints). At the top a slice output can drive a far
# longer wire, and a slice input can come from a weak gate far away, so the
# slice's own part of a crossing path grows past its budget. The flat check
# of the layout that the ECO starts from gives each slice pin's least margin
# against its budget. A pin whose margin is below the guard gets a buffer
# on the way to its far end: an output then drives the buffer's short wire,
# and an input is driven by the budget's own cell.
#
# Rerouting moves neighbouring wires, so each round extracts the wires
# again and follows every pin's margin by the change of the slice's part in
# its timing view, then buffers the pins that fell below the guard and the
# weakest stage of each path at the top that misses setup. No other cell
# moves.

source flow/open.tcl
open_previous
source flow/settings/$::env(ECO_LEVEL).tcl

set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set record [open $reports/$stage.txt w]

proc note {line} {
    puts $::record $line
    flush $::record
    puts "eco pins: $line"
}

# ----------------------------------------------------------------------------
# Margins of the slice pins
# ----------------------------------------------------------------------------

set file [open $::env(ECO_PIN_MARGINS)]
set header [gets $file]
if {$header ne "slice,pin,direction,margin_ns,run,check"} {
    error "eco pins: $::env(ECO_PIN_MARGINS) starts with '$header'"
}
set margins [dict create]
while {[gets $file line] >= 0} {
    lassign [split $line ,] slice pin direction margin run check
    if {![string is double -strict $margin] || $direction ni {in out}} {
        error "eco pins: unreadable line '$line'"
    }
    if {[regsub {\[\d+\]$} $pin ""] in $eco_pin_skip} continue
    dict set margins $slice/$pin [list $direction $margin]
}
close $file
if {![dict size $margins]} {
    error "eco pins: no pin in $::env(ECO_PIN_MARGINS)"
}

# ----------------------------------------------------------------------------
# Wires as sign-off reads them
# ----------------------------------------------------------------------------

# As in the timing ECO: the kit's cut resistances, and the capacitance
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
            error "eco pins: no capacitance unit of 1 PF in $stage.wires.spef"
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

# The slice's part of a crossing path, from its timing view: from its clock
# pin to an output's arrival, or from an input's required time to the clock
# pin. Only its change counts, so the clock arrival inside the slice cancels.
proc slice_parts {} {
    set parts [dict create]
    dict for {name entry} $::margins {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            error "eco pins: $name is listed and not in the design"
        }
        set clock [get_property [get_pins [lindex [split $name /] 0]/clk] arrival_max_rise]
        if {[lindex $entry 0] eq "out"} {
            set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
            dict set parts $name [expr {$arrival - $clock}]
        } else {
            set required {}
            foreach edge {rise fall} {
                set slack [get_property $pin slack_max_$edge]
                if {[string is double -strict $slack]} {
                    lappend required [expr {[get_property $pin arrival_max_$edge] + $slack}]
                }
            }
            if {[llength $required]} {
                dict set parts $name [expr {$clock - [tcl::mathfunc::min {*}$required]}]
            }
        }
    }
    return $parts
}

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A slice pin's buffer stands past the strip kept free in front of the pins,
# then along the way to the net's far end by the rest of the reach, so that
# the buffers of one edge spread over the strip instead of lining its border.
proc pin_buffer_place {iterm others} {
    global dbu pin_escape eco_pin_reach
    lassign [centre [$iterm getBBox]] x y
    set slice [[$iterm getInst] getBBox]
    set sign [expr {abs($y - [$slice yMin]) < abs($y - [$slice yMax]) ? -1 : 1}]
    set rise [expr {$pin_escape + 2.0}]
    if {![llength $others]} {
        return [list [expr {$x / $dbu}] [expr {$y / $dbu + $sign * $rise}]]
    }
    set far_x 0.0
    foreach other $others {
        set far_x [expr {$far_x + [lindex [centre [$other getBBox]] 0]}]
    }
    set far_x [expr {$far_x / [llength $others]}]
    set run [expr {min(abs($far_x - $x) / $dbu, max(0.0, $eco_pin_reach - $rise))}]
    set step [expr {$far_x < $x ? -$run : $run}]

    # Beyond the ends of the slice's pin span the wires to the buffers
    # would crowd the corners of the free strip, so they stay in front of it.
    lassign [dict get $::spans [[$iterm getInst] getName]] low high
    set target [expr {min(max($x / $dbu + $step, $low / $dbu), $high / $dbu)}]
    return [list $target [expr {$y / $dbu + $sign * $rise}]]
}

# Pin span of each slice along its hub edge
set spans [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set low  1e18
    set high -1e18
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
        set x [lindex [centre [$iterm getBBox]] 0]
        set low  [expr {min($low, $x)}]
        set high [expr {max($high, $x)}]
    }
    dict set spans [$inst getName] [list $low $high]
}

set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] $net
}

set diode_master [$db findMaster $antenna_diode]
set buffered [dict create]
set pin_buffers [dict create]
set moved [dict create]

proc buffer_pin {name} {
    global block record eco_name eco_pin_output_buffer eco_pin_input_buffer diode_master margins buffered
    lassign [split $name /] inst_name pin
    set inst  [$block findInst $inst_name]
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "eco pins: $name is listed and unconnected"
    }
    set others [lmap other [$net getITerms] {
        if {$other eq $iterm || [[[$other getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
        set other
    }]
    foreach bterm [$net getBTerms] {
        lappend others $bterm
    }
    if {![llength $others]} {
        error "eco pins: $name drives or reads nothing"
    }
    # An input's buffer stands straight in front of its pin, since the
    # budget's driving cell drives the pin through a short wire.
    if {[lindex [dict get $margins $name] 0] eq "out"} {
        set place [pin_buffer_place $iterm $others]
    } else {
        set place [pin_buffer_place $iterm {}]
    }

    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    touch $net
    if {[lindex [dict get $margins $name] 0] eq "out"} {
        if {[$iterm getIoType] ne "OUTPUT"} {
            error "eco pins: $name is listed as an output"
        }
        set buffer [insert_buffer -buffer_cell $eco_pin_output_buffer -net [$net getName] \
                        -location $place -buffer_name ${eco_name}_pin_out -net_name ${eco_name}_pin_out]
        set buffer [$block findInst [get_full_name $buffer]]
        set stub [$iterm getNet]
        # The buffer's input gets a diode, as every gate that a slice drives
        # has one.
        set diode [odb::dbInst_create $block $diode_master "[$buffer getName]_diode"]
        $diode setLocation {*}[$buffer getLocation]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $stub
    } else {
        if {[$iterm getIoType] ne "INPUT"} {
            error "eco pins: $name is listed as an input"
        }
        set buffer [insert_buffer -buffer_cell $eco_pin_input_buffer -load_pins [get_pins $name] \
                        -location $place -buffer_name ${eco_name}_pin_in -net_name ${eco_name}_pin_in]
        set buffer [$block findInst [get_full_name $buffer]]
        set stub [$iterm getNet]
    }
    $net setDoNotTouch $held
    $stub setDoNotTouch $held
    touch $stub
    $buffer setDoNotTouch 1
    dict set ::pin_buffers [$buffer getName] $name
    dict set buffered $name [list [$buffer getName] [centre [$iterm getBBox]]]
    return [$buffer getName]
}

# The weakest stage of a path that misses setup at the top: the cell whose
# delay and wire to the next cell are longest, among cells driving a wire
# worth a buffer. A slice pin's wire is left to the budget buffers, and held
# or clock nets to the stages that own them.
proc weakest_stage {path_end done} {
    global block eco_repair_least_load eco_repair_least_repeat_load eco_repair_repeated
    set points [get_property $path_end points]
    set best ""
    set longest 0.0
    for {set i 1} {$i < [llength $points] - 1} {incr i} {
        set name [get_full_name [get_property [lindex $points $i] pin]]
        set cut [string last / $name]
        if {$cut < 0} continue
        set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} continue
        if {[dict exists $done [$net getName]]} continue
        set blocked 0
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] isBlock]} {
                set blocked 1
            }
        }
        if {$blocked} continue

        # A repeater halfway to the path's own load takes that load alone,
        # since halfway to the mean of several loads it only adds a stage,
        # and on a short wire its own delay outweighs the gain. A held load
        # stays on its net, unless it is a pin buffer of this stage, and a
        # held driver takes no buffer behind it.
        set load_name [get_full_name [get_property [lindex $points [expr {$i + 1}]] pin]]
        set cut [string last / $load_name]
        set load_inst [$block findInst [string range $load_name 0 [expr {$cut - 1}]]]
        if {$load_inst eq "NULL"} continue
        set load_iterm [$load_inst findITerm [string range $load_name [expr {$cut + 1}] end]]
        set repeat [expr {[$inst isDoNotTouch] || [regexp $eco_repair_repeated [[$inst getMaster] getName]]}]
        if {$repeat && [$load_inst isDoNotTouch] && ![dict exists $::pin_buffers [$load_inst getName]]} {
            if {[$inst isDoNotTouch]} continue
            set repeat 0
        }
        sta::redirect_string_begin
        report_net -digits 4 [$net getName]
        set text [sta::redirect_string_end]
        set least [expr {$repeat ? $eco_repair_least_repeat_load : $eco_repair_least_load}]
        if {![regexp {Total capacitance:\s*([0-9.]+)} $text -> load] || $load < $least} continue
        set before [get_property [lindex $points [expr {$i - 1}]] arrival]
        set after  [get_property [lindex $points [expr {$i + 1}]] arrival]
        if {$after - $before > $longest} {
            set longest [expr {$after - $before}]
            set best [list $iterm $repeat $load_iterm]
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

set statuses [dict create]
foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
}

read_wires
set start_parts [slice_parts]
note [format "pins listed %d, setup %.3f ns (total %.3f ns) before" [dict size $margins] \
          [worst_slack -max] [total_negative_slack -max]]

remove_fillers
set repaired [dict create]
set round 0
while 1 {
    incr round

    # Pins below the guard, by the flat check's margin less the change
    # of the slice's part since the start
    set parts [expr {$round == 1 ? $start_parts : [slice_parts]}]
    set low {}
    set detoured {}
    set worst_name ""
    set worst_margin 1e9
    dict for {name entry} $margins {
        if {![dict exists $parts $name] || ![dict exists $start_parts $name]} continue
        set margin [expr {[lindex $entry 1] - ([dict get $parts $name] - [dict get $start_parts $name])}]
        if {$margin < $worst_margin} {
            set worst_margin $margin
            set worst_name $name
        }
        if {$margin < $eco_pin_guard && ![dict exists $buffered $name]} {
            lappend low $name
        } elseif {$margin < $eco_pin_guard && ![dict exists $moved $name]} {
            lappend detoured $name
        }
    }

    # Paths at the top that miss setup. An end that meets it within the
    # margin is left to the timing ECO, since a buffer on a reset tree for
    # such an end only adds stages.
    set misses [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                    -slack_max 0.0]
    note [format "round %d: least pin margin %.3f ns (%s), %d pins below the guard unbuffered,\
                  setup %.3f ns at %d ends" $round $worst_margin $worst_name [llength $low] \
              [worst_slack -max] [llength $misses]]
    if {(![llength $low] && ![llength $detoured] && ![llength $misses]) || $round > $eco_pin_rounds} break

    global_route -start_incremental
    foreach name $low {
        set buffer [buffer_pin $name]
        puts $record "  pin $name [lindex [dict get $margins $name] 0], buffer $buffer"
    }

    # A buffer whose wire to its pin took a detour round the crowd along
    # the way to the far end stands again straight in front of its pin.
    foreach name $detoured {
        lassign [dict get $buffered $name] buffer_name pin
        set buffer [$block findInst $buffer_name]
        set iterm [[$block findInst [lindex [split $name /] 0]] findITerm [lindex [split $name /] 1]]
        set place [pin_buffer_place $iterm {}]
        $buffer setLocation [expr {round([lindex $place 0] * $dbu)}] [expr {round([lindex $place 1] * $dbu)}]
        $buffer setPlacementStatus PLACED
        dict unset statuses $buffer_name
        foreach buffer_pin [$buffer getITerms] {
            if {[$buffer_pin getNet] ne "NULL" && [[$buffer_pin getNet] getSigType] eq "SIGNAL"} {
                touch [$buffer_pin getNet]
            }
        }
        dict set moved $name 1
        puts $record "  pin $name buffer $buffer_name placed again in front of the pin"
    }

    set stages 0
    foreach path_end $misses {
        lassign [weakest_stage $path_end $repaired] iterm repeat load_iterm
        if {$iterm eq ""} {
            puts $record "  no stage to buffer on the path to [get_full_name [get_property $path_end endpoint]]"
            continue
        }
        set net [$iterm getNet]
        set cell [$iterm getInst]
        lassign [centre [$cell getBBox]] x y
        touch $net
        dict set repaired [$net getName] 1
        if {$repeat} {
            # A buffer or inverter in front of a buffer only adds a stage,
            # so a held or driving cell gets a repeater halfway along its
            # wire to the path's load.
            set load_inst [$load_iterm getInst]
            lassign [centre [$load_inst getBBox]] load_x load_y
            set x [expr {($x + $load_x) / 2}]
            set y [expr {($y + $load_y) / 2}]
            set held [$load_inst isDoNotTouch]
            $load_inst setDoNotTouch 0
            set buffer [insert_buffer -buffer_cell $eco_repair_buffer \
                            -load_pins [get_pins [$load_inst getName]/[[$load_iterm getMTerm] getName]] \
                            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                            -buffer_name ${eco_name}_last -net_name ${eco_name}_last]
            $load_inst setDoNotTouch $held
            set new_net [$block findNet [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]]]
        } else {
            set buffer [insert_buffer -buffer_cell $eco_repair_buffer -net [$net getName] \
                            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                            -buffer_name ${eco_name}_last -net_name ${eco_name}_last]
            set new_net [$iterm getNet]
        }
        touch $new_net
        dict set repaired [$new_net getName] 1
        puts $record [format "  stage %s/%s (%s) on the path to %s, slack %.3f ns, buffer %s" [$cell getName] \
                          [[$iterm getMTerm] getName] [[$cell getMaster] getName] \
                          [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack] \
                          [get_full_name $buffer]]
        incr stages
    }

    # Legal places for the new cells alone
    foreach inst [$block getInsts] {
        if {[dict exists $statuses [$inst getName]] && [dict get $statuses [$inst getName]] ne "FIXED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    global_connect
    detailed_placement
    foreach inst [$block getInsts] {
        if {[dict exists $statuses [$inst getName]]} {
            $inst setPlacementStatus [dict get $statuses [$inst getName]]
        }
    }
    check_placement
    foreach inst [$block getInsts] {
        if {![dict exists $statuses [$inst getName]]} {
            dict set statuses [$inst getName] [$inst getPlacementStatus]
        }
    }

    set rerouted 0
    dict for {name net} $touched {
        if {[$block findNet $name] eq "NULL"} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
    set touched [dict create]
    note "round $round: [llength $low] pin buffers, [llength $detoured] placed again, $stages stage buffers,\
          $rerouted nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $reports/$stage.drc.rpt -verbose 1
    stage_hook eco_route
    read_wires
}

# Distance from each pin buffer to its slice pin after legalization
set farthest 0.0
set farthest_name ""
set total 0.0
dict for {name entry} $buffered {
    lassign $entry buffer pin
    lassign [centre [[$block findInst $buffer] getBBox]] bx by
    lassign $pin px py
    set gap [expr {(abs($bx - $px) + abs($by - $py)) / double($dbu)}]
    if {$gap > $farthest} {
        set farthest $gap
        set farthest_name $name
    }
    set total [expr {$total + $gap}]
}
note [format "pin buffers %d, distance to the pin: mean %.1f um, largest %.1f um (%s)" [dict size $buffered] \
          [expr {[dict size $buffered] ? $total / [dict size $buffered] : 0.0}] $farthest $farthest_name]

# ----------------------------------------------------------------------------
# Antennas, fill and save
# ----------------------------------------------------------------------------

set antennas [check_antennas -report_file $reports/$stage.antenna.rpt]
if {$antennas > 0} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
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
    detailed_route -output_drc $reports/$stage.drc.rpt -verbose 1
    stage_hook eco_route
}
note "antenna violations before repair $antennas, after [check_antennas -report_file $reports/$stage.antenna.rpt]"

filler_placement $fillers
global_connect
check_placement
report_router_violations
note "router violations [detailed_route_num_drvs]"
close $record

save_stage
read_wires
report_stage_timing
