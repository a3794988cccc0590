# ============================================================================
# eco.tcl : timing repair on the routed database at sign-off corners
# ============================================================================

source flow/open.tcl
open_previous

set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set setup_args [list -setup_margin $eco_setup_margin]
set hold_args  [list -hold_margin $eco_hold_margin]
stage_hook eco

# ----------------------------------------------------------------------------
# Parasitics as sign-off reads them
# ----------------------------------------------------------------------------

# The platform's RC script sets every via to a tenth of the kit's
# resistance, and one extraction served both corners at nominal
# capacitance. Together they read setup 0.2 ns better at the slow corner
# than sign-off, which takes the kit's cut resistances and scales the
# capacitance for each corner. The ECO reads the wires the same way.
proc read_corner_parasitics {name} {
    global platform build_dir corners cut_resistance corner_capacitance tech
    foreach {layer ohms} $cut_resistance {
        [$tech findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build_dir/$name.spef

    set file [open $build_dir/$name.spef]
    set text [read $file]
    close $file
    foreach {corner cell_lib sram_suffix} $corners {
        set scale [dict get $corner_capacitance $corner]
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
            error "no capacitance unit of 1 PF in $name.spef"
        }
        set file [open $build_dir/$name.$corner.spef w]
        puts -nonewline $file $scaled
        close $file
        read_spef -corner $corner $build_dir/$name.$corner.spef
    }

    # The port budgets count from the register nearest the mean clock
    # arrival, which the constraints pick when they are read. They are read
    # again on the new wires and tree, as sign-off reads them, and the wires
    # once more behind them, since a load set after them is timed wrongly.
    read_constraints
    foreach {corner cell_lib sram_suffix} $corners {
        read_spef -corner $corner $build_dir/$name.$corner.spef
    }

    # Only the last extraction is kept.
    if {$name ne $::stage} {
        file delete $build_dir/$name.spef {*}[lmap {corner cell_lib sram_suffix} $corners {
            set corner $build_dir/$name.$corner.spef
        }]
    }
}

proc note_timing {record label} {
    set line [format "%-10s setup %7.3f ns  total %8.3f ns  hold %7.3f ns  total %8.3f ns" $label \
                  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
    puts $record $line
    flush $record
    puts "eco: $line"
}

set record [open $reports/$stage.txt w]
read_corner_parasitics $stage.before
note_timing $record before
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 \
    > $reports/$stage.before.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 \
    >> $reports/$stage.before.rpt

# ----------------------------------------------------------------------------
# Rounds of repair
# ----------------------------------------------------------------------------

# An input whose net a repair buffered keeps its diode behind the buffer,
# so the new first gate gets a diode of its own (run 74).
proc restore_port_diodes {block} {
    global port_diode
    set master [[ord::get_db] findMaster $port_diode]
    set placed 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set pin [$bterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set gate NULL
        set nearest 0
        set diodes 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [$iterm getInst]
            if {[$cell getMaster] eq $master} {
                incr diodes
                continue
            }
            if {[[$cell getMaster] getType] eq "CORE_ANTENNACELL"} continue
            set box [$cell getBBox]
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x)
                                + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
            if {$gate eq "NULL" || $distance < $nearest} {
                set gate $cell
                set nearest $distance
            }
        }
        if {$diodes > 0 || $gate eq "NULL"} continue

        set diode [odb::dbInst_create $block $master eco_port_diode_[$bterm getId]]
        [$diode findITerm A] connect $net
        set box [$gate getBBox]
        $diode setOrient [$gate getOrient]
        $diode setLocation [$box xMax] [$box yMin]
        $diode setPlacementStatus PLACED
        $diode setDoNotTouch 1
        incr placed
    }
    return $placed
}

# Each round repairs slew and capacitance, then setup, then hold, on the
# extracted wires. Cells that keep their master are locked while the new and
# resized ones are made legal, so that the routes of the rest stay. The
# touched nets are routed again and the whole design is extracted afresh.
# The first round always runs, since the limits at the slow corner were
# last repaired on nominal wires.
remove_fillers
set round 0
while {$round < $eco_rounds} {
    if {$round > 0 && [worst_slack -max] >= $eco_setup_margin && [worst_slack -min] >= $eco_hold_margin} break
    incr round

    set masters [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set masters [$inst getName] [[$inst getMaster] getName]
        }
    }

    global_route -start_incremental

    # A clock gate is clocked ahead of its registers, so an enable that
    # comes from an input port through its buffer alone can miss setup with
    # nothing to repair on the data side. Such a gate gets a buffer of its
    # own in front of its clock pin, which moves its registers later by the
    # same delay. Hold into them is repaired below.
    if {$round == 1} {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
            set enable [get_pins [$inst getName]/$clock_gate_enable]
            set slack [get_property $enable slack_max]
            if {$slack >= $eco_setup_margin} continue
            set buffer [insert_buffer -buffer_cell $eco_gate_clock_buffer \
                            -load_pins [get_pins [$inst getName]/$clock_gate_clock] \
                            -buffer_name gate_clock -net_name gate_clock]
            puts $record [format "clock gate %s, enable slack %.3f ns, clock buffer %s" \
                              [$inst getName] $slack [get_full_name $buffer]]
        }
    }

    # The repair does not buffer a routed net for its load alone, and a
    # block's output cannot be resized, so a block output whose routed load
    # comes within the margin of its limit in the block's slow view gets a
    # buffer at its pin.
    if {$round == 1 && [info exists block_output_cap_margin]} {
        set file [open [dict get $block_libs slow]]
        set text [read $file]
        close $file
        set limits [dict create]
        foreach {match name limit} [regexp -all -inline \
            {pin\("([^"]+)"\)\s*\{[^\{\}]*?direction : output;[^\{\}]*?max_capacitance : ([0-9.]+);} $text] {
            dict set limits $name $limit
        }
        set slow [sta::find_corner slow]
        set dbu  [$block getDbUnitsPerMicron]
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$iterm getIoType] ne "OUTPUT" || [$net getSigType] ne "SIGNAL"} continue
                set name [[$iterm getMTerm] getName]
                if {![dict exists $limits $name]} {
                    error "no load limit of [$inst getName]/$name in the block's slow view"
                }
                set load  [expr {[[get_nets [$net getName]] capacitance $slow max] * 1e12}]
                set limit [dict get $limits $name]
                if {$load < $limit * (1.0 - $block_output_cap_margin / 100.0)} continue
                # The net keeps its hold from the diode stage, and the new
                # buffer's input gets a diode as every gate on it has.
                set held [$net isDoNotTouch]
                $net setDoNotTouch 0
                set box [$iterm getBBox]
                set buffer [insert_buffer -buffer_cell $block_output_buffer -net [$net getName] \
                    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                   [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
                    -buffer_name block_load -net_name block_load]
                set buffer [$block findInst [get_full_name $buffer]]
                set net [$iterm getNet]
                set diode [odb::dbInst_create $block [[ord::get_db] findMaster $antenna_diode] \
                               "[$buffer getName]_diode"]
                $diode setLocation {*}[$buffer getLocation]
                $diode setPlacementStatus PLACED
                [$diode findITerm A] connect $net
                $net setDoNotTouch $held
                puts $record [format "block output %s/%s, load %.3f pF of %.3f, buffered" \
                                  [$inst getName] $name $load $limit]
            }
        }
    }

    # The notch pins' nets are routed again with Via1 to Via4 kept out of a
    # strip inside the notch edges.
    if {$round == 1 && [info exists notch_via_reach]} {
        set die     [$block getDieArea]
        set notch_x [expr {[$die xMax] * 2 / 3}]
        set notch_y [expr {[$die yMax] / 2}]
        set dbu     [$block getDbUnitsPerMicron]
        set reach   [expr {round($notch_via_reach * $dbu)}]
        foreach layer [$tech getLayers] {
            if {![string match {Via[1-4]} [$layer getName]]} continue
            odb::dbObstruction_create $block $layer [expr {$notch_x - $reach}] [expr {$notch_y - $reach}] \
                [$die xMax] $notch_y
            odb::dbObstruction_create $block $layer [expr {$notch_x - $reach}] $notch_y \
                $notch_x [$die yMax]
        }
        set rerouted 0
        foreach bterm [$block getBTerms] {
            set net [$bterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set box [$bterm getBBox]
            set on_south [expr {[$box yMax] == $notch_y && [$box xMin] >= $notch_x}]
            set on_west  [expr {[$box xMax] == $notch_x && [$box yMin] >= $notch_y}]
            if {!$on_south && !$on_west} continue
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr rerouted
        }
        puts $record "notch pins: $rerouted nets routed again with vias $notch_via_reach um inside the edges"
    }

    # The SRAM outputs are held out of the electrical repair. They must
    # reach their capture registers with nothing between, and the kit's
    # Liberty limits their load to 6.4e-14 of its picofarad unit.
    set sram_outputs {}
    foreach sram [sram_instances $block] {
        foreach pin [$sram getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                lappend sram_outputs [$pin getNet]
                [$pin getNet] setDoNotTouch 1
            }
        }
    }
    repair_design
    foreach net $sram_outputs {
        $net setDoNotTouch 0
    }

    repair_timing -setup {*}$setup_args
    repair_timing -hold {*}$hold_args
    if {[info exists port_diode]} {
        puts $record "round $round: port diodes restored [restore_port_diodes $block]"
    }

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
    global_route -end_incremental

    detailed_route -output_drc $reports/$stage.drc.rpt -verbose 1
    stage_hook eco_route
    set antennas [check_antennas -report_file $reports/$stage.antenna.rpt]
    if {$antennas > 0} {
        repair_antennas $antenna_diode -ratio_margin $antenna_margin
        detailed_placement
        check_placement
        detailed_route -output_drc $reports/$stage.drc.rpt -verbose 1
        stage_hook eco_route
    }

    read_corner_parasitics $stage.round$round
    note_timing $record "round $round"
}

# ----------------------------------------------------------------------------
# Fill and save
# ----------------------------------------------------------------------------

filler_placement $fillers
global_connect
check_placement
report_router_violations

# Every input that reaches a gate still carries its diode after the repairs.
if {[info exists port_diode]} {
    set bare {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set gates 0
        set diodes 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster $port_diode]} {
                incr diodes
            } else {
                incr gates
            }
        }
        if {$gates > 0 && $diodes == 0} {
            lappend bare [$bterm getName]
        }
    }
    puts $record "inputs without a diode [llength $bare]"
    if {[llength $bare]} {
        close $record
        error "[llength $bare] inputs reach a gate without a diode, first [lrange $bare 0 4]"
    }
}
puts $record "rounds $round"
puts $record "router violations [detailed_route_num_drvs]"
puts $record "antenna violations [check_antennas -report_file $reports/$stage.antenna.rpt]"
close $record
puts [exec cat $reports/$stage.txt]

# The database is written before the last extraction, which drops the
# router's patches.
save_stage
read_corner_parasitics $stage
report_stage_timing
