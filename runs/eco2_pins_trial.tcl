# ============================================================================
# eco2_pins_trial.tcl : buffers at every slice data pin, run 114
# ============================================================================

source flow/open.tcl
open_previous
source flow/settings/$::env(ECO_LEVEL).tcl

# The slice is signed off with 0.1 pF on every output and sg13g2_buf_4
# driving every input (its constraints). Clock, reset, scan and test pins
# have trees and budgets of their own.
set pin_output_load   0.100     ;# pF
set pin_output_margin 10        ;# percent of that load left for routing
set pin_output_buffer sg13g2_buf_8
set pin_input_buffer  sg13g2_buf_4
set pin_buffer_skip   {clk rst_n scan_en scan_in scan_out test_mode}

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
# Loads on the routed wires
# ----------------------------------------------------------------------------

# The wires are extracted as the timing ECO reads them, at the slow
# corner's capacitance.
foreach {layer ohms} $cut_resistance {
    [$tech findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$stage.before.spef
set file [open $build_dir/$stage.before.spef]
set text [read $file]
close $file
set scale [dict get $corner_capacitance slow]
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
    error "eco pins: no capacitance unit of 1 PF in $stage.before.spef"
}
set file [open $build_dir/$stage.before.slow.spef w]
puts -nonewline $file $scaled
close $file
read_spef -corner slow $build_dir/$stage.before.slow.spef
set slow [sta::find_corner slow]

# Every cell as it stands, locked while the new buffers are made legal
set statuses [dict create]
foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Buffers at the slice pins
# ----------------------------------------------------------------------------

# The slice is closed with every output driving the load of its budget and
# every input driven by the budget's cell (the slice's constraints). A
# slice output whose routed load exceeds that load, less a margin, gets a
# buffer at its pin, and every data input gets the budget's driving cell
# at its pin, so that the slice's own part of each crossing path stays as
# the slice was signed off in all four placements.
set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] $net
}

proc pin_place {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc pin_load {iterm} {
    set net [$iterm getNet]
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set total [[get_nets [$net getName]] capacitance $::slow max]
    set own [get_property [lindex [get_lib_pins [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]] 0] capacitance]
    return [expr {($total * 1e12) - $own}]
}

set diode_master [$db findMaster $antenna_diode]
set outputs 0
set inputs  0
set largest 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pin [[$iterm getMTerm] getName]
        if {[regsub {\[\d+\]$} $pin ""] in $pin_buffer_skip} continue

        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        if {[$iterm getIoType] eq "OUTPUT"} {
            set load [pin_load $iterm]
            set largest [expr {max($largest, $load)}]
            if {$load < $pin_output_load * (1.0 - $pin_output_margin / 100.0)} {
                $net setDoNotTouch $held
                continue
            }
            touch $net
            set buffer [insert_buffer -buffer_cell $pin_output_buffer -net [$net getName] \
                            -location [pin_place $iterm] \
                            -buffer_name ${eco_name}_pin_out -net_name ${eco_name}_pin_out]
            set buffer [$block findInst [get_full_name $buffer]]
            set stub [$iterm getNet]

            # The buffer's input gets a diode, as every gate that a slice
            # drives has one.
            set diode [odb::dbInst_create $block $diode_master "[$buffer getName]_diode"]
            $diode setLocation {*}[$buffer getLocation]
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $stub
            puts $record [format "output %s/%s %.4f pF, buffer %s" [$inst getName] $pin $load [$buffer getName]]
            incr outputs
        } else {
            touch $net
            set buffer [insert_buffer -buffer_cell $pin_input_buffer \
                            -load_pins [get_pins [$inst getName]/$pin] -location [pin_place $iterm] \
                            -buffer_name ${eco_name}_pin_in -net_name ${eco_name}_pin_in]
            set buffer [$block findInst [get_full_name $buffer]]
            set stub [$iterm getNet]
            puts $record [format "input %s/%s, buffer %s" [$inst getName] $pin [$buffer getName]]
            incr inputs
        }
        $net setDoNotTouch $held
        $stub setDoNotTouch $held
        touch $stub
        $buffer setDoNotTouch 1
    }
}
note [format "output buffers %d, input buffers %d, largest output load %.4f pF" $outputs $inputs $largest]

# ----------------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------------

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

set moved 0.0
foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]] || ![string match ${eco_name}_pin_* [$inst getName]]} continue
    if {[string match *_diode [$inst getName]]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            if {![[[$other getInst] getMaster] isBlock]} continue
            set pin [pin_place $other]
            set gap [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - [lindex $pin 0])
                           + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - [lindex $pin 1])}]
            set moved [expr {max($moved, $gap)}]
        }
    }
}
note [format "largest distance from a buffer to its slice pin %.1f um" $moved]

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set rerouted 0
dict for {name net} $touched {
    if {[$block findNet $name] eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
note "nets routed again $rerouted"
global_route -end_incremental

detailed_route -output_drc $reports/$stage.drc.rpt -verbose 1
stage_hook eco_route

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

file delete $build_dir/$stage.before.spef $build_dir/$stage.before.slow.spef
save_stage
estimate_parasitics -placement
report_stage_timing
