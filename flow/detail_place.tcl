# ============================================================================
# detail_place.tcl : port buffers, electrical repair and legal placement
# ============================================================================

source flow/open.tcl
open_previous

set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# Regions that only steer global placement go before any cell is added,
# because legalization keeps every cell outside a region that it is not a
# member of, and a new buffer would be pushed away from its driver.
if {[info exists release_regions] && $release_regions} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] {
        odb::dbRegion_destroy $region
    }
}

estimate_parasitics -placement

# Every port that switches gets a buffer, outputs of the level's own
# strength.
buffer_ports -inputs {*}[expr {$input_buffer eq "" ? "" : [list -buffer_cell $input_buffer]}]
buffer_ports -outputs {*}[expr {$output_buffer eq "" ? "" : [list -buffer_cell $output_buffer]}]

# Where the level asks, the input buffers are kept from the repairs, which
# took out the buffer of req2_u[42] at the top and left the port on logic
# (run 97, sign-off's electrical check).
if {[info exists keep_input_buffers] && $keep_input_buffers} {
    set block [ord::get_db_block]
    set kept 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
        set loads [[$bterm getNet] getITerms]
        if {[llength $loads] != 1} continue
        set buffer [[lindex $loads 0] getInst]
        if {[string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
            $buffer setDoNotTouch 1
            incr kept
        }
    }
    puts "input buffers kept from the repairs: $kept"
}

# The reset inputs that the level lists each get a buffer of their own,
# kept from later repairs, since timing repair took them out again.
if {[info exists reset_ports]} {
    set block [ord::get_db_block]
    foreach name $reset_ports {
        set net [[$block findBTerm $name] getNet]
        if {![string match sg13g2_buf_* [[[[lindex [$net getITerms] 0] getInst] getMaster] getName]]
            || [llength [$net getITerms]] != 1} {
            insert_buffer -buffer_cell $reset_port_buffer -net [$net getName] \
                -buffer_name reset_buffer -net_name reset_net
            set net [[$block findBTerm $name] getNet]
        }
        [[lindex [$net getITerms] 0] getInst] setDoNotTouch 1
        puts "reset input $name buffered by [[[lindex [$net getITerms] 0] getInst] getName]"
    }
}

# Outputs of hardened blocks with many loads. The buffers are kept from the
# repairs, which took out all but 78 of 1,151 (run 96): the net from a
# block output is held from the diode stage on, so an unbuffered one keeps
# its whole length, and only the buffer's own net can be repaired later.
if {[info exists block_output_buffer]} {
    set block [ord::get_db_block]
    set buffered 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getIoType] ne "OUTPUT"} continue
            if {[$net getSigType] ne "SIGNAL"} continue
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1 < $block_output_fanout} continue
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
            set buffer [insert_buffer -buffer_cell $block_output_buffer -net [$net getName] \
                -location [list $x $y] -buffer_name block_output -net_name block_output]
            [$block findInst [get_full_name $buffer]] setDoNotTouch 1
            incr buffered
        }
    }
    puts "block outputs buffered at the pin: $buffered"
}

repair_design

# The repair gives every tied pin a tie cell of its own, 1,422 of them at
# the slice's SRAM pins. Neighbouring tied pins of one block share a tie
# cell instead, in groups along its edge that keep within the fanout limit,
# and the shared nets are held so that later repairs keep them whole.
if {[info exists tie_group]} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set tie_masters [list [lindex $tie_high 0] [lindex $tie_low 0]]
    set tied [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $tie_masters} continue
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL"} continue
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1} continue
        set load [lindex $loads 0]
        if {![[[$load getInst] getMaster] isBlock]} continue
        set box  [$load getBBox]
        dict lappend tied "[[$load getInst] getName] $master" \
            [list [expr {([$box xMin] + [$box xMax]) / 2}] $load $inst]
    }

    set span   [expr {round($tie_group_span * $dbu)}]
    set shared 0
    set freed  0
    dict for {key pins} $tied {
        set groups {}
        set group  {}
        foreach pin [lsort -integer -index 0 $pins] {
            if {[llength $group] == $tie_group
                || ([llength $group] && [lindex $pin 0] - [lindex $group 0 0] > $span)} {
                lappend groups $group
                set group {}
            }
            lappend group $pin
        }
        lappend groups $group
        foreach group $groups {
            set keeper [lindex $group 0 2]
            set net    [[lindex $group 0 1] getNet]
            foreach pin [lrange $group 1 end] {
                set load [lindex $pin 1]
                set tie  [lindex $pin 2]
                set old  [$load getNet]
                $load disconnect
                $load connect $net
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $old
                incr freed
            }
            set middle [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2}]
            set width  [[$keeper getMaster] getWidth]
            $keeper setLocation [expr {$middle - $width / 2}] [lindex [$keeper getLocation] 1]
            $net setDoNotTouch 1
            incr shared
        }
    }
    puts "tie cells shared by block pins: $shared, removed $freed"
}

# Setup is repaired on legal places, since repairs made on the overlapping
# global placement were lost again in legalization.
stage_hook detail_place
detailed_placement
repair_timing -setup
improve_placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_stage_timing
report_design_area > $reports/$stage.area.rpt

save_stage
