# ============================================================================
# eco_patch.tcl : functional patch on the routed top, placed and routed
# ============================================================================

source flow/open.tcl
open_previous
source flow/settings/$::env(ECO_LEVEL).tcl

set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set record [open $reports/$stage.txt w]

proc note {line} {
    puts $::record $line
    flush $::record
    puts "eco patch: $line"
}

# Every cell of the routed top, as it stands before the patch
set frozen_cells [dict create]
foreach inst [$block getInsts] {
    dict set frozen_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Lookups
# ----------------------------------------------------------------------------

# The patch names cells as synthesis writes them. The database escapes the
# brackets of a flattened name.
proc odb_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_cell {name} {
    set inst [$::block findInst [odb_name $name]]
    if {$inst eq "NULL"} {
        error "eco patch: no cell $name"
    }
    return $inst
}

proc find_port {name} {
    foreach form [list $name [odb_name $name]] {
        set bterm [$::block findBTerm $form]
        if {$bterm ne "NULL"} {
            return $bterm
        }
    }
    error "eco patch: no port $name"
}

proc find_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco patch: no pin $pin on [$inst getName]"
    }
    return $iterm
}

proc is_register {inst} {
    expr {[lsearch -exact [dict values $::scan_twins] [[$inst getMaster] getName]] >= 0}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc signal_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc net_fanout {net} {
    llength [signal_loads $net]
}

set touched_nets [dict create]
proc touch {net} {
    dict set ::touched_nets [$net getName] $net
}

set new_cells {}
proc new_cell {name master} {
    set cell_master [$::db findMaster $master]
    if {$cell_master eq "NULL"} {
        error "eco patch: no master $master"
    }
    set inst [odb::dbInst_create $::block $cell_master [odb_name $name]]
    if {$inst eq "NULL"} {
        error "eco patch: cell $name exists already"
    }
    lappend ::new_cells $inst
    return $inst
}

proc new_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    touch $net
    return $net
}

# The frozen flow holds the nets of the slices' pins from its repairs. A
# new load still joins such a net, which stays held.
proc connect {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
    touch $net
}

# ----------------------------------------------------------------------------
# Net references of the generated patch
# ----------------------------------------------------------------------------

# An input port is read behind its port buffer, never on the port net: the
# chain of single buffers from the port is followed past the buffer that
# the frozen flow put there. A port that the frozen design left unread gets
# a buffer of its own, held from the repairs as the others are. The reset
# ports have no buffer, and their new loads join the port net.
set port_buffers {}
proc port_source {name} {
    set net [[find_port $name] getNet]
    if {$name in $::eco_unbuffered_ports} {
        return $net
    }
    set loads [signal_loads $net]
    if {![llength $loads]} {
        set buffer [new_cell ${::eco_name}_input_[regsub -all {\W} $name _] $::eco_input_buffer]
        connect [find_pin $buffer A] $net
        set output [new_net [$buffer getName]_net]
        connect [find_pin $buffer X] $output
        $buffer setDoNotTouch 1
        lappend ::port_buffers $buffer
        note "input port $name: new buffer [$buffer getName]"
        return $output
    }
    while {1} {
        if {[llength $loads] != 1} {
            error "eco patch: port $name reaches [llength $loads] loads before its buffer"
        }
        set cell [[lindex $loads 0] getInst]
        set master [[$cell getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
            error "eco patch: port $name reaches $master [$cell getName] before its buffer"
        }
        set net [[find_pin $cell X] getNet]
        if {[string match input* [$cell getName]]} {
            return $net
        }
        set loads [signal_loads $net]
    }
}

proc resolve {kind args} {
    switch -- $kind {
        new {
            return [new_net [lindex $args 0]]
        }
        pin {
            lassign $args name pin
            set iterm [find_pin [find_cell $name] $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [new_net ${::eco_name}_pin_[regsub -all {\W} $name _]_$pin]
                connect $iterm $net
            }
            return $net
        }
        port {
            return [port_source [lindex $args 0]]
        }
    }
    error "eco patch: unknown net reference $kind"
}

# ----------------------------------------------------------------------------
# Edits of the generated patch
# ----------------------------------------------------------------------------

proc eco_cell {name master pin net} {
    set inst [new_cell $name $master]
    connect [find_pin $inst $pin] [new_net $net]
}

# A load on a frozen net is tapped from that net's buffer tree once the
# new cells have places.
set taps {}
proc eco_connect {name pin args} {
    set iterm [find_pin [find_cell $name] $pin]
    set net [resolve {*}$args]
    connect $iterm $net
    if {[lindex $args 0] eq "pin"} {
        lappend ::taps [list $iterm $net]
    }
}

# New flip-flops are made as their scan twins, as the frozen flow swaps
# every flip-flop after the floorplan.
set new_registers {}
proc eco_register {name master clock_kind clock_name args} {
    set inst [new_cell $name [dict get $::scan_twins $master]]
    foreach {pin net} $args {
        connect [find_pin $inst $pin] [new_net $net]
    }
    lappend ::new_registers [list $inst $clock_kind $clock_name]
}

set new_gates {}
proc eco_gate {name master clock_kind clock_name args} {
    set inst [new_cell $name $master]
    foreach {pin net} $args {
        connect [find_pin $inst $pin] [new_net $net]
    }
    lappend ::new_gates [list $inst $clock_kind $clock_name]
}

set old_nets {}
proc eco_point {name pin args} {
    set iterm [find_pin [find_cell $name] $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::old_nets [$old getName]
    }
    set net [resolve {*}$args]
    connect $iterm $net
    if {[lindex $args 0] eq "pin"} {
        lappend ::taps [list $iterm $net]
    }
}

# A port that was tied gets an output buffer in place of its tie cell.
proc eco_output {name args} {
    set net [[find_port $name] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set old [odb::dbNet_create $::block ${::eco_name}_unread_[$iterm getId]]
            connect $iterm $old
            lappend ::old_nets [$old getName]
        }
    }
    set buffer [new_cell ${::eco_name}_output_[regsub -all {\W} $name _] $::eco_output_buffer]
    connect [find_pin $buffer A] [resolve {*}$args]
    connect [find_pin $buffer X] $net
    lappend ::port_buffers $buffer
}

source $build_dir/patch.tcl
note "cells copied or made [llength $new_cells]"

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------

# A net that no gate or port reads any more goes, with the gate that drives
# it and the diodes on it, and so on back through that gate's inputs.
# Registers, clock gates, blocks and cells held from the repairs stay.
set removed {}

# A removed cell leaves the held nets of the slices' pins, which stay held.
proc drop_cell {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            $iterm disconnect
            $net setDoNotTouch 1
        }
    }
    odb::dbInst_destroy $inst
}
proc sweep {net} {
    if {[llength [signal_loads $net]] || [llength [$net getBTerms]] || [$net isSpecial]} {
        return
    }
    set driver [net_driver $net]
    set inputs {}
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [is_register $inst] || [$master getName] eq $::clock_gate_cell
            || [$inst isDoNotTouch]} {
            note "kept unread: [$inst getName]"
            return
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [[$iterm getNet] getName]
            }
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL" || $iterm eq $driver} {
            lappend ::removed [$inst getName]
            foreach input [$inst getITerms] {
                if {[$input getNet] ne "NULL" && [$input getNet] ne $net} {
                    touch [$input getNet]
                }
            }
            drop_cell $inst
        }
    }
    dict unset ::touched_nets [$net getName]
    odb::dbNet_destroy $net
    foreach input $inputs {
        set found [$::block findNet $input]
        if {$found ne "NULL"} {
            sweep $found
        }
    }
}
# Nets go by name, since one sweep can remove a net that a later one names.
foreach name $old_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        sweep $net
    }
}
note "cells removed [llength $removed]"
foreach name $removed {
    puts $record "  removed $name"
}

# ----------------------------------------------------------------------------
# Seed places
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the cells on its nets, over rounds in
# which the new cells pull on one another. Port buffers start at their pins.
proc cell_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set seed [dict create]
foreach inst $new_cells {
    dict set seed [$inst getName] {}
}
foreach buffer $port_buffers {
    foreach iterm [$buffer getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            dict set seed [$buffer getName] [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
                                                 [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        }
    }
}

for {set round 0} {$round < $eco_seed_rounds} {incr round} {
    set next [dict create]
    foreach inst $new_cells {
        set name [$inst getName]
        if {[lsearch -exact $port_buffers $inst] >= 0} {
            dict set next $name [dict get $seed $name]
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            lappend nets $net
        }
        # A cell on wide nets alone, such as a tie cell, follows them all.
        set narrow [lmap net $nets {expr {[llength [$net getITerms]] > $eco_seed_max_pins ? [continue] : $net}}]
        if {[llength $narrow]} {
            set nets $narrow
        }
        foreach net $nets {
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst} continue
                if {[dict exists $seed [$cell getName]]} {
                    set place [dict get $seed [$cell getName]]
                    if {![llength $place]} continue
                } else {
                    set place [cell_centre $cell]
                }
                set sum_x [expr {$sum_x + [lindex $place 0]}]
                set sum_y [expr {$sum_y + [lindex $place 1]}]
                incr count
            }
        }
        dict set next $name [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : {}}]
    }
    set seed $next
}
foreach inst $new_cells {
    set place [dict get $seed [$inst getName]]
    if {![llength $place]} {
        error "eco patch: [$inst getName] has no placed cell on its nets"
    }
    $inst setLocation [expr {round([lindex $place 0])}] [expr {round([lindex $place 1])}]
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Taps on frozen nets
# ----------------------------------------------------------------------------

# Repairs split most frozen nets into buffer trees. A new load on such a
# net moves from the root to the nearest net of its tree with room, since a
# load at the root can add a long wire to a driver that the repairs had
# relieved of it: the reset mux of the core reached 71 loads that way.
proc buffer_tree {root} {
    set nets [list $root]
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [signal_loads $net] {
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$iterm getMTerm] ne "NULL"
                && [[$iterm getMTerm] getName] eq "A" && [lsearch -exact $::new_cells $inst] < 0} {
                set out [[find_pin $inst X] getNet]
                if {$out ne "NULL" && [lsearch -exact $nets $out] < 0} {
                    lappend nets $out
                    lappend queue $out
                }
            }
        }
    }
    return $nets
}

set retapped 0
foreach entry $taps {
    lassign $entry iterm root
    if {[$iterm getNet] ne $root || [net_driver $root] eq "NULL"} continue
    set tree [buffer_tree $root]
    if {[llength $tree] < 2} continue
    set place [cell_centre [$iterm getInst]]
    # The nearest net with room, else the nearest below the root, whose
    # fanout the timing repair then mends
    set best NULL
    set best_gap 0
    foreach pass {room any} {
        foreach net $tree {
            if {$net eq $root} continue
            if {$pass eq "room" && [net_fanout $net] >= $eco_scan_fanout} continue
            set gap [distance $place [cell_centre [[net_driver $net] getInst]]]
            if {$best eq "NULL" || $gap < $best_gap} {
                set best $net
                set best_gap $gap
            }
        }
        if {$best ne "NULL"} break
    }
    if {$best ne "NULL"} {
        connect $iterm $best
        incr retapped
    }
}
note "loads moved into the buffer trees of frozen nets $retapped"

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------

# The clock port behind a clock pin, through gates and buffers
proc clock_port {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set net ""
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set net [$input getNet]
                break
            }
        }
        if {$net eq ""} {
            return ""
        }
    }
}

# The leaf nets of a clock tree: nets below the root, through its buffers,
# that reach sinks
proc tree_leaves {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set sinks 0
        foreach iterm [signal_loads $net] {
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend queue [[find_pin $inst X] getNet]
            } else {
                incr sinks
            }
        }
        if {$sinks} {
            lappend leaves $net
        }
    }
    return $leaves
}

# A sink joins the leaf net that it is given, or else the nearest leaf net
# with room within reach. Otherwise a new end buffer, of the master of that
# leaf's buffer, is put beside the sink and driven by the net that drives
# that buffer, or by the nearest net of the tree with room where that one is
# full. Later sinks may join the new end buffer.
set tree_cells {}
proc join_tree {iterm root {given ""}} {
    global eco_clock_fanout eco_clock_reach dbu
    set ::upper_parent 0
    set place [cell_centre [$iterm getInst]]
    if {$given ne "" && [net_fanout $given] < $eco_clock_fanout} {
        connect $iterm $given
        return [$given getName]
    }
    set best NULL
    set best_distance 0
    set nearest NULL
    set nearest_distance 0
    foreach leaf [tree_leaves $root] {
        set driver [net_driver $leaf]
        if {$driver eq "NULL" || ![clocks_registers $leaf]} continue
        set gap [expr {[distance $place [cell_centre [$driver getInst]]] / $dbu}]
        # A new end buffer copies a leaf of the frozen tree, never one of
        # the patch's, so that the new leaves keep the frozen depth.
        if {![string match ${::eco_name}_clock_buffer_* [[$driver getInst] getName]]
            && ($nearest eq "NULL" || $gap < $nearest_distance)} {
            set nearest $leaf
            set nearest_distance $gap
        }
        if {[net_fanout $leaf] < $eco_clock_fanout && $gap <= $eco_clock_reach
            && ($best eq "NULL" || $gap < $best_distance)} {
            set best $leaf
            set best_distance $gap
        }
    }
    if {$given eq "" && $best ne "NULL"} {
        connect $iterm $best
        return [$best getName]
    }

    # A new end buffer
    set reference [expr {$given ne "" ? $given : $nearest}]
    if {$reference eq "NULL" || [net_driver $reference] eq "NULL"} {
        error "eco patch: no buffered leaf of [$root getName] near [[$iterm getInst] getName]"
    }
    set leaf_buffer [[net_driver $reference] getInst]
    set master [[$leaf_buffer getMaster] getName]
    if {![string match sg13g2_buf_* $master]} {
        error "eco patch: leaf [$reference getName] is driven by $master, not a buffer"
    }
    set parent [[find_pin $leaf_buffer A] getNet]
    if {[net_fanout $parent] >= $eco_clock_fanout || ![strong_driver $parent]} {
        # The nearest net with room that drives leaf buffers, from a strong
        # buffer if one is near
        # The net above a weak or full parent is taken first, with a relay
        # below the new end buffer to make up the level; then the nearest
        # strong leaf parent with room, then any.
        set parent NULL
        set parent_driver [net_driver [[find_pin $leaf_buffer A] getNet]]
        if {$parent_driver ne "NULL" && [string match sg13g2_buf_* [[[$parent_driver getInst] getMaster] getName]]} {
            set grand [[find_pin [$parent_driver getInst] A] getNet]
            if {[net_fanout $grand] < $eco_clock_fanout && [strong_driver $grand]} {
                set parent $grand
                set ::upper_parent 1
            }
        }
        foreach strength {strong any} {
            if {$parent ne "NULL"} break
            set parent_distance 0
            foreach net [tree_parents $root] {
                if {[net_fanout $net] >= $eco_clock_fanout || ![drives_leaves $net]} continue
                if {$strength eq "strong" && ![strong_driver $net]} continue
                set gap [distance $place [cell_centre [[net_driver $net] getInst]]]
                if {$strength eq "strong" && $gap / $dbu > $::eco_clock_far_reach} continue
                if {$parent eq "NULL" || $gap < $parent_distance} {
                    set parent $net
                    set parent_distance $gap
                }
            }
        }
        if {$parent eq "NULL"} {
            error "eco patch: no net of the tree of [$root getName] has room for another buffer"
        }
    }
    # The new end buffer stands beside the leaf buffer that it copies, so
    # that it adds almost no wire to the parent net, whose other sinks it
    # would delay.
    set index [expr {[llength $::tree_cells] + 1}]
    set buffer [new_cell ${::eco_name}_clock_buffer_$index $master]
    set place [lmap value [cell_centre $leaf_buffer] {expr {round($value)}}]
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    dict set ::seed [$buffer getName] $place
    connect [find_pin $buffer A] $parent
    set leaf [new_net ${::eco_name}_clock_net_$index]
    connect [find_pin $buffer X] $leaf
    connect $iterm $leaf
    lappend ::tree_cells $buffer
    lappend ::extra_leaves($reference) $leaf
    note "clock: new end buffer [$buffer getName] ($master) on [$parent getName], beside [$reference getName]"
    return [$leaf getName]
}

# A new end buffer loads its parent net with its input and wire, which
# delays every sink below that net. A weak parent buffer passed that on:
# a buffer of strength 4 with one more end buffer delayed a port stage
# register on a path to slice 3 enough to miss setup by 0.063 ns.
proc strong_driver {net} {
    set driver [net_driver $net]
    expr {$driver ne "NULL" && [lsearch -exact $::eco_tree_parent_masters [[[$driver getInst] getMaster] getName]] >= 0}
}

# A net whose buffers all drive sinks directly
proc drives_leaves {net} {
    foreach iterm [signal_loads $net] {
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return 0
        }
        foreach load [signal_loads [[find_pin $inst X] getNet]] {
            if {[string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
                return 0
            }
        }
    }
    return 1
}

# A leaf that clocks flip-flops, not only clock gates, whose own trees put
# their flip-flops later: a data bit joined to a gates' leaf arrived 0.55 ns
# ahead of the mean of the register file's port registers.
proc clocks_registers {leaf} {
    foreach iterm [signal_loads $leaf] {
        if {[is_register [$iterm getInst]]} {
            return 1
        }
    }
    return 0
}

# Nets of a tree that drive its buffers
proc tree_parents {root} {
    set parents {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set buffers 0
        foreach iterm [signal_loads $net] {
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend queue [[find_pin $inst X] getNet]
                incr buffers
            }
        }
        if {$buffers} {
            lappend parents $net
        }
    }
    return $parents
}

proc clock_root_net {kind name} {
    switch -- $kind {
        port {
            return [[find_port $name] getNet]
        }
        gate {
            return [[find_pin [find_cell $name] GCLK] getNet]
        }
    }
    error "eco patch: clock of kind $kind"
}

# New gates hang on the clock net of the frozen gate beside them. A
# pattern's [*] stands for the index that both names share.
proc gate_beside {gate} {
    set name [string map {\\ ""} [$gate getName]]
    foreach {pattern frozen} $::eco_gate_beside {
        lassign [split [string map {{[*]} "\x01"} $pattern] "\x01"] head tail
        set middle [string range $name [string length $head] end-[string length $tail]]
        if {[string first $head $name] == 0 && [string range $name end-[expr {[string length $tail] - 1}] end] eq $tail
            && [regexp {^\[(\d+)\]$} $middle match index]} {
            return [find_cell [string map [list {[*]} "\[$index\]"] $frozen]]
        }
    }
    error "eco patch: no frozen gate is named beside $name"
}

foreach entry $new_gates {
    lassign $entry gate kind name
    set beside [gate_beside $gate]
    set given [[find_pin $beside CLK] getNet]
    set root [clock_root_net port [clock_port $given]]
    if {[net_fanout $given] >= $eco_clock_fanout && [info exists extra_leaves($given)]} {
        foreach extra $extra_leaves($given) {
            if {[net_fanout $extra] < $eco_clock_fanout} {
                set given $extra
            }
        }
    }
    set leaf [join_tree [find_pin $gate CLK] $root $given]
    connect [find_pin $gate SCE] [[find_pin $beside SCE] getNet]
    note "clock gate [$gate getName] beside [$beside getName] on $leaf"
}

# Sinks of a frozen tree join leaves with room within reach one by one.
# The rest are taken in clusters of up to the fanout limit within the far
# reach of the sink farthest west and lowest, each on a new end buffer.
proc join_sinks {iterms root} {
    global eco_clock_fanout eco_clock_reach dbu
    set left $iterms
    while {[llength $left]} {
        set pending {}
        foreach iterm $left {
            set place [cell_centre [$iterm getInst]]
            set best NULL
            set best_gap 0
            foreach leaf [tree_leaves $root] {
                set driver [net_driver $leaf]
                if {$driver eq "NULL" || [net_fanout $leaf] >= $eco_clock_fanout || ![clocks_registers $leaf]} continue
                set gap [expr {[distance $place [cell_centre [$driver getInst]]] / $dbu}]
                if {$gap <= $eco_clock_reach && ($best eq "NULL" || $gap < $best_gap)} {
                    set best $leaf
                    set best_gap $gap
                }
            }
            if {$best eq "NULL"} {
                # A leaf with room a little farther off loads only its own
                # sinks with the extra wire, where a new end buffer would
                # load a net of the tree above them.
                foreach leaf [tree_leaves $root] {
                    set driver [net_driver $leaf]
                    if {$driver eq "NULL" || [net_fanout $leaf] >= $eco_clock_fanout || ![clocks_registers $leaf]} continue
                    set gap [expr {[distance $place [cell_centre [$driver getInst]]] / $dbu}]
                    if {$gap <= $::eco_clock_far_reach && ($best eq "NULL" || $gap < $best_gap)} {
                        set best $leaf
                        set best_gap $gap
                    }
                }
            }
            if {$best ne "NULL"} {
                connect $iterm $best
                dict incr ::sinks_by_leaf [$best getName]
            } else {
                lappend pending $iterm
            }
        }
        if {![llength $pending]} break

        set keyed [lmap iterm $pending {list {*}[cell_centre [$iterm getInst]] $iterm}]
        set seed_entry [lindex [lsort -real -index 1 [lsort -real -index 0 $keyed]] 0]
        set from [lrange $seed_entry 0 1]
        set keyed [lsort -real -index 3 [lmap entry $keyed {list {*}$entry [distance $from [lrange $entry 0 1]]}]]
        set near [lmap entry $keyed {expr {[lindex $entry 3] / $dbu <= $::eco_clock_far_reach ? $entry : [continue]}}]
        set taken [lrange $near 0 [expr {$eco_clock_fanout - 1}]]
        set cluster [lmap entry $taken {lindex $entry 2}]
        set first [lindex $cluster 0]
        set leaf [join_tree $first $root]
        dict incr ::sinks_by_leaf $leaf
        set leaf_net [$::block findNet $leaf]
        foreach iterm [lrange $cluster 1 end] {
            connect $iterm $leaf_net
            dict incr ::sinks_by_leaf $leaf
        }

        # Sinks beyond reach of an end buffer beside its leaf twin get a
        # relay buffer at their centre: driven straight from the twin's
        # place, sinks 300 um away saw 158 ps of clock slew.
        set driver [[net_driver $leaf_net] getInst]
        set far 0
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $cluster {
            lassign [cell_centre [$iterm getInst]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            set far [expr {max($far, [distance [cell_centre $driver] [list $x $y]] / $dbu)}]
        }
        if {[string match eco_clock_buffer_* [$driver getName]] && ($far > $eco_clock_reach || $::upper_parent)} {
            set centre [list [expr {round($sum_x / [llength $cluster])}] [expr {round($sum_y / [llength $cluster])}]]
            set index [expr {[llength $::tree_cells] + 1}]
            set relay [new_cell ${::eco_name}_clock_buffer_$index $::eco_gate_buffer]
            $relay setLocation {*}$centre
            $relay setPlacementStatus PLACED
            dict set ::seed [$relay getName] $centre
            set relay_net [new_net ${::eco_name}_clock_net_$index]
            foreach iterm $cluster {
                connect $iterm $relay_net
            }
            connect [find_pin $relay A] $leaf_net
            connect [find_pin $relay X] $relay_net
            lappend ::tree_cells $relay
            note [format "clock: %s relays %s to sinks up to %.0f um from it" [$relay getName] [$driver getName] $far]
        }
        set left [lmap entry $keyed {expr {[lsearch -exact $cluster [lindex $entry 2]] < 0 ? [lindex $entry 2] : [continue]}}]
    }
}

set sinks_by_leaf [dict create]
set sinks_by_root [dict create]
foreach entry $new_registers {
    lassign $entry inst kind name
    if {$kind eq "gate" && [lsearch -index 0 $new_gates [find_cell $name]] >= 0} {
        set net [[find_pin [find_cell $name] GCLK] getNet]
        connect [find_pin $inst CLK] $net
        if {[net_fanout $net] > $eco_clock_fanout} {
            error "eco patch: new gate $name drives [net_fanout $net] sinks"
        }
        dict incr sinks_by_leaf [$net getName]
        continue
    }
    dict lappend sinks_by_root [list $kind $name] [find_pin $inst CLK]
}
dict for {source iterms} $sinks_by_root {
    join_sinks $iterms [clock_root_net {*}$source]
}

# A new gate stands at the centre of its flip-flops, which the seeds spread
# by their data, and drives them through a buffer beside it where they lie
# beyond reach: unbuffered, a gate 200 um from its flip-flops gave them
# 361 ps of clock slew.
foreach entry $new_gates {
    set gate [lindex $entry 0]
    set net [[find_pin $gate GCLK] getNet]
    set sinks [signal_loads $net]
    if {![llength $sinks]} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $sinks {
        lassign [cell_centre [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set centre [list [expr {round($sum_x / [llength $sinks])}] [expr {round($sum_y / [llength $sinks])}]]
    $gate setLocation {*}$centre
    dict set seed [$gate getName] $centre
    set far 0
    foreach iterm $sinks {
        set far [expr {max($far, [distance $centre [cell_centre [$iterm getInst]]] / $dbu)}]
    }
    if {$far <= $eco_clock_reach} continue
    set index [expr {[llength $tree_cells] + 1}]
    set buffer [new_cell ${::eco_name}_clock_buffer_$index $eco_gate_buffer]
    $buffer setLocation {*}$centre
    $buffer setPlacementStatus PLACED
    dict set seed [$buffer getName] $centre
    set leaf [new_net ${::eco_name}_clock_net_$index]
    foreach iterm $sinks {
        connect $iterm $leaf
    }
    connect [find_pin $buffer A] $net
    connect [find_pin $buffer X] $leaf
    lappend tree_cells $buffer
    note [format "clock: gate %s drives its %d flip-flops, up to %.0f um away, through %s" \
              [$gate getName] [llength $sinks] $far [$buffer getName]]
}
dict for {leaf count} $sinks_by_leaf {
    note "clock: $count new sinks on $leaf"
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The scan input that a flip-flop's output feeds: a scan data pin, or the
# buffer chain in front of one or of a scan output
proc scan_successor {q_net} {
    foreach iterm [signal_loads $q_net] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return $iterm
        }
    }
    foreach iterm [signal_loads $q_net] {
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]
            && ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} continue
        set net [[find_pin $inst X] getNet]
        set loads [signal_loads $net]
        while {[llength $loads] == 1 && ![llength [$net getBTerms]]
               && [[[lindex $loads 0] getMTerm] getName] ne "SCD"} {
            set next [[lindex $loads 0] getInst]
            if {![string match sg13g2_buf_* [[$next getMaster] getName]]
                && ![string match sg13g2_dlygate* [[$next getMaster] getName]]} break
            set net [[find_pin $next X] getNet]
            set loads [signal_loads $net]
        }
        if {[llength [$net getBTerms]] && ![llength $loads]} {
            return $iterm
        }
        if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "SCD"} {
            return $iterm
        }
    }
    return NULL
}

# The new flip-flops of each clock port are ordered from the one nearest a
# frozen flip-flop of that clock onward, each to the nearest left, and go
# into that frozen flip-flop's chain right behind it. Each takes the shift
# enable of its nearest frozen flip-flop whose enable net has room.
set new_flops [lmap entry $new_registers {lindex $entry 0}]
set frozen_flops [dict create]
foreach inst [$block getInsts] {
    if {![is_register $inst] || [lsearch -exact $new_flops $inst] >= 0} continue
    dict lappend frozen_flops [clock_port [[find_pin $inst CLK] getNet]] [list $inst {*}[cell_centre $inst]]
}

set new_by_port [dict create]
foreach entry $new_registers {
    set inst [lindex $entry 0]
    dict lappend new_by_port [clock_port [[find_pin $inst CLK] getNet]] $inst
}

dict for {port flops} $new_by_port {
    if {![dict exists $frozen_flops $port]} {
        error "eco patch: no frozen flip-flop on clock $port"
    }
    set frozen [dict get $frozen_flops $port]

    # Shift enable
    foreach inst $flops {
        set best NULL
        set best_gap 0
        lassign [cell_centre $inst] x y
        foreach entry $frozen {
            lassign $entry other other_x other_y
            set gap [expr {abs($x - $other_x) + abs($y - $other_y)}]
            if {$best ne "NULL" && $gap >= $best_gap} continue
            set net [[find_pin $other SCE] getNet]
            if {[net_fanout $net] >= $eco_scan_fanout} continue
            set best $net
            set best_gap $gap
        }
        if {$best eq "NULL"} {
            error "eco patch: no shift enable net with room near [$inst getName]"
        }
        connect [find_pin $inst SCE] $best
    }

    # Order and place in the chain
    set anchor NULL
    set first NULL
    set gap_best 0
    foreach inst $flops {
        lassign [cell_centre $inst] x y
        foreach entry $frozen {
            lassign $entry other other_x other_y
            set gap [expr {abs($x - $other_x) + abs($y - $other_y)}]
            if {$anchor ne "NULL" && $gap >= $gap_best} continue
            if {[string match $sync_first_stage [$other getName]]} continue
            set anchor $other
            set first $inst
            set gap_best $gap
        }
    }
    set ordered [list $first]
    set left [lsearch -all -inline -not -exact $flops $first]
    while {[llength $left]} {
        set from [cell_centre [lindex $ordered end]]
        set next [lindex $left 0]
        foreach inst $left {
            if {[distance $from [cell_centre $inst]] < [distance $from [cell_centre $next]]} {
                set next $inst
            }
        }
        lappend ordered $next
        set left [lsearch -all -inline -not -exact $left $next]
    }

    set anchor_q [[find_pin $anchor Q] getNet]
    set successor [scan_successor $anchor_q]
    if {$successor eq "NULL"} {
        error "eco patch: the scan successor of [$anchor getName] is not found"
    }
    set previous $anchor_q
    foreach inst $ordered {
        connect [find_pin $inst SCD] $previous
        set previous [[find_pin $inst Q] getNet]
    }
    connect $successor $previous
    note "scan: [llength $ordered] flip-flops on $port after [$anchor getName], before\
          [[$successor getInst] getName]/[[$successor getMTerm] getName]"
}

# ----------------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------------

# Every cell of the frozen top is locked, so that only new cells move.
set statuses [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $frozen_cells [$inst getName]]} {
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] ne "FIXED"} {
            $inst setPlacementStatus LOCKED
        }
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

# ----------------------------------------------------------------------------
# Repair of the new logic
# ----------------------------------------------------------------------------

# The copied cones come from synthesis at its smallest sizes, and reach from
# the hub block to the AXI4 master in the strip. They are sized and buffered
# on estimated wires with every frozen cell held, so that the repair can
# change only new cells and add buffers. It adds them on frozen nets too,
# where a frozen path is worse than the margin: in run 110, 140 of its 409
# cells lie between frozen cells or ports alone. The frozen cells
# stay held in the saved database, so that the timing ECO that follows
# neither resizes nor moves them: a frozen inverter resized there moved by
# 4.8 um in legalization.
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $frozen_cells [$inst getName]] && ![$inst isDoNotTouch]
        && [[$inst getMaster] getType] ne "CORE_SPACER" && ![[$inst getMaster] isBlock]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
estimate_parasitics -placement
set before [worst_slack -max]
set places [dict create]
foreach inst $held {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
repair_design
repair_timing -setup -setup_margin $eco_setup_margin

# The repair may still move a held cell toward its new loads, which the
# frozen placement forbids, so every held cell goes back to its place.
set restored 0
foreach inst $held {
    lassign [dict get $places [$inst getName]] x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        $inst setOrient $orient
        $inst setLocation $x $y
        incr restored
    }
}
note "frozen cells put back after the repair $restored"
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
estimate_parasitics -placement
note [format "repair of the new logic: worst setup slack %.3f ns before, %.3f ns after" $before [worst_slack -max]]

# Later repairs may buffer a frozen net but must not move a frozen cell, so
# the frozen cells are fixed in place rather than held whole: a frozen net
# that the router lengthened next to the patch went 0.7 % over its load
# limit, which only a buffer in front of its frozen load mends.
foreach inst $held {
    $inst setDoNotTouch 0
}
foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set statuses [$inst getName] FIRM
        $inst setPlacementStatus FIRM
    }
}

# Cells and nets that the repair added are new too, and are renamed so that
# every cell of the patch is found by its name.
set patch_cells $new_cells
set new_cells {}
set repair_count 0
foreach inst [$block getInsts] {
    if {![dict exists $frozen_cells [$inst getName]]} {
        if {[lsearch -exact $patch_cells $inst] < 0} {
            $inst rename ${::eco_name}_repair_[incr repair_count]
        }
        lappend new_cells $inst
    }
}
note "cells added by the repair of the new logic $repair_count"
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" && [$net getSigType] eq "SIGNAL"} {
        touch $net
    }
}

set moved 0
foreach inst $new_cells {
    if {![dict exists $seed [$inst getName]]} continue
    set place [dict get $seed [$inst getName]]
    set at [cell_centre $inst]
    set moved [expr {max($moved, [distance $place $at] / $dbu)}]
}
note [format "new cells %d, largest move from the seed %.1f um" [llength $new_cells] $moved]

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Wires of every net whose pins changed are removed and routed again.
set rerouted 0
dict for {name net} $touched_nets {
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

# The top's chains as they now run, in the stitch report's form, for the
# scan flush test
# The next element of a chain: the one scan data pin or scan output that
# the net reaches through buffers and inverter pairs, which the repairs put
# on shared nets
proc scan_next {net} {
    set found {}
    set queue [list $net 0]
    set visited {}
    while {[llength $queue]} {
        set queue [lassign $queue net inverted]
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        if {!$inverted} {
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    lappend found [list port [$bterm getName]]
                }
            }
        }
        foreach iterm [signal_loads $net] {
            set master [[[$iterm getInst] getMaster] getName]
            set output [[$iterm getInst] findITerm X]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                if {!$inverted} {
                    lappend found [list flop [$iterm getInst]]
                }
            } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                lappend queue [$output getNet] $inverted
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend queue [[find_pin [$iterm getInst] Y] getNet] [expr {!$inverted}]
            }
        }
    }
    if {[llength $found] != 1} {
        return {}
    }
    return [lindex $found 0]
}

set chains [open $reports/$stage.scan.txt w]
foreach {chain clock} $scan_chains {
    set net [[find_port "scan_in\[$chain\]"] getNet]
    set count 0
    set first ""
    set last ""
    while {1} {
        set step [scan_next $net]
        if {![llength $step]} {
            error "eco patch: chain $chain breaks after [expr {$last eq "" ? "scan_in" : $last}]"
        }
        lassign $step kind object
        if {$kind eq "port"} {
            if {[string map {\\ ""} $object] ne "scan_out\[$chain\]"} {
                error "eco patch: chain $chain ends at $object"
            }
            break
        }
        incr count
        if {$first eq ""} {
            set first [$object getName]
        }
        set last [$object getName]
        set net [[find_pin $object Q] getNet]
    }
    puts $chains [format "chain %2d  clock %-8s  %5d flip-flops  first %s  last %s" $chain $clock $count $first $last]
}
close $chains
puts [exec cat $reports/$stage.scan.txt]

filler_placement $fillers
global_connect
check_placement
report_router_violations
note "router violations [detailed_route_num_drvs]"
close $record

save_stage
estimate_parasitics -placement
report_stage_timing
