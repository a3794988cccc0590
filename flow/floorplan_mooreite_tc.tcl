# ============================================================================
# floorplan_mooreite_tc.tcl : L outline, slices, hub regions and pins
# ============================================================================

source flow/open.tcl
open_netlist

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} { expr {double($value) / $::dbu} }
proc on_grid {value pitch} { expr {round($value / $pitch) * $pitch} }

set row_height [microns [[$db findMaster sg13g2_inv_1] getHeight]]
set site_width [microns [[$db findMaster sg13g2_fill_1] getWidth]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set slice_master [$db findMaster tc_slice]
set slice_width  [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]

# Slices stand on the track grid, so the channel is the widest whole number
# of sites within the limit.
set margin_x     [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y     [expr {ceil($core_margin / $row_height) * $row_height}]
set half_channel [expr {floor($channel / 2.0 / $site_width) * $site_width}]

# k is set by the wider of two needs: two slices and a channel across the
# long leg, or a slice and the strip under the notch below the L2.
set k_width  [expr {$slice_width + $half_channel + $margin_x}]
set k_height [expr {$slice_height + 2 * $margin_y + $strip_notch}]
set k [expr {ceil(max($k_width, $k_height) / $outline_grid) * $outline_grid}]

set die [list 0 0  [expr {3 * $k}] 0  [expr {3 * $k}] $k  [expr {2 * $k}] $k \
              [expr {2 * $k}] [expr {2 * $k}]  0 [expr {2 * $k}]]
set core [list $margin_x $margin_y \
               [expr {3 * $k - $margin_x}] $margin_y \
               [expr {3 * $k - $margin_x}] [expr {$k - $margin_y}] \
               [expr {2 * $k - $margin_x}] [expr {$k - $margin_y}] \
               [expr {2 * $k - $margin_x}] [expr {2 * $k - $margin_y}] \
               $margin_x [expr {2 * $k - $margin_y}]]
initialize_floorplan -site $site -die_area $die -core_area $core

foreach {layer x_pitch y_pitch x_offset y_offset} $tracks {
    make_tracks $layer -x_pitch $x_pitch -y_pitch $y_pitch -x_offset $x_offset -y_offset $y_offset
}

# The notch belongs to the L2: the router sees the die's bounding box, so
# every layer is blocked over it.
set tech [$db getTech]
foreach {layer x_pitch y_pitch x_offset y_offset} $tracks {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {round(2 * $k * $dbu)}] [expr {round($k * $dbu)}] \
        [expr {round(3 * $k * $dbu)}] [expr {round(2 * $k * $dbu)}]
}

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# Slices 0 and 1 meet across a channel at x = k, slices 2 and 3 at x = 2k.
# Every hub edge faces the strip.
set core_box [$block getCoreArea]
set north_y  [expr {[microns [$core_box yMax]] - $slice_height}]
set south_y  [microns [$core_box yMin]]
set placed [dict create]
foreach {name orientation row side} $slices {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "tc_slice"} {
        error "no slice instance $name"
    }
    set middle [expr {$row eq "north" ? $k : 2 * $k}]
    set x [expr {$side eq "west" ? $middle - $half_channel - $slice_width : $middle + $half_channel}]
    set y [expr {$row eq "north" ? $north_y : $south_y}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    dict set placed $name [list $x $y]
}

# No rows under or beside a slice
cut_rows -halo_width_x $slice_halo -halo_width_y $slice_halo

# ----------------------------------------------------------------------------
# Hub regions
# ----------------------------------------------------------------------------

# The hub block lies below the strip, west of slice 2. The network region
# is set once its cells are known (below).
set strip_bottom [expr {$margin_y + $slice_height + $slice_halo}]
set strip_top    [expr {$north_y - $slice_halo}]
set slice2_x     [lindex [dict get $placed u_slice2] 0]
set slice3_x     [lindex [dict get $placed u_slice3] 0]
set network_east [expr {2 * $k - $corner_keepout}]

# Every wire of slice 3 passes the notch's inner corner into the strip under
# the notch, so that part of the strip, and the strip under the notch, are
# kept free of hub logic.
create_blockage -soft -region [list [expr {2 * $k - $corner_keepout}] $strip_bottom \
    [expr {3 * $k - $margin_x}] [expr {$k - $margin_y}]]

# The channels between slices hold no cells, because a repeater placed there
# draws its wires out of the strip and across the slices' edges.
set slice0_box [[$block findInst u_slice0] getBBox]
set slice1_box [[$block findInst u_slice1] getBBox]
create_blockage -region [list [microns [$slice0_box xMax]] $strip_top \
    [microns [$slice1_box xMin]] [expr {2 * $k - $margin_y}]]
create_blockage -region [list [expr {$slice2_x + $slice_width}] $margin_y \
    $slice3_x $strip_bottom]

# Each slice's hub pins take every vertical track of Metal2 and Metal4
# along their span, so the strip in front of them is left to the wires that
# leave the pins.
foreach {name orientation row side} $slices {
    set inst [$block findInst $name]
    set xs {}
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND} || [$pin getNet] eq "NULL"} continue
        set box [$pin getBBox]
        lappend xs [microns [$box xMin]] [microns [$box xMax]]
    }
    set xs [lsort -real $xs]
    set edge [expr {$row eq "north" ? $strip_top : $strip_bottom}]
    set inner [expr {$row eq "north" ? $edge - $pin_escape : $edge + $pin_escape}]
    create_blockage -region [list [lindex $xs 0] [expr {min($edge, $inner)}] \
        [lindex $xs end] [expr {max($edge, $inner)}]]
}

# Registers are named after their module, gates are not. Each region is
# seeded with its modules' registers and with the cells on its ports and
# slice pins, and every gate then joins the region that most of its
# neighbours belong to, through nets of up to 32 pins.
set labels [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach {region patterns} [list hub_block $hub_block_cells network $network_cells] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                dict set labels $inst $region
            }
        }
    }
}
proc seed_net {net region} {
    upvar labels labels
    if {$net eq "NULL"} return
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock] && ![dict exists $labels $inst]} {
            dict set labels $inst $region
        }
    }
}
foreach bterm [$block getBTerms] {
    seed_net [$bterm getNet] [expr {[string match m_axi_* [$bterm getName]] ? "network" : "hub_block"}]
}
foreach slice [dict keys $placed] {
    foreach pin [[$block findInst $slice] getITerms] {
        if {[$pin isSpecial]} continue
        set port [regsub {\[\d+\]$} [[$pin getMTerm] getName] ""]
        seed_net [$pin getNet] [expr {$port in $port_group_pins ? "hub_block" : "network"}]
    }
}

for {set pass 0} {$pass < 50} {incr pass} {
    set added 0
    foreach inst [$block getInsts] {
        if {[dict exists $labels $inst] || [[$inst getMaster] isBlock]} continue
        set votes [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} continue
            foreach other [$net getITerms] {
                if {[dict exists $labels [$other getInst]]} {
                    dict incr votes [dict get $labels [$other getInst]]
                }
            }
        }
        if {[dict size $votes]} {
            dict set labels $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
            incr added
        }
    }
    if {!$added} break
}

# The network region ends where the corner is kept free and reaches west
# only as far as its cells need at the network density, so that they sit
# by the network pins of slices 1 to 3 and leave the rest of the strip to
# wires and repeaters.
set network_area 0.0
dict for {inst region} $labels {
    if {$region eq "network"} {
        set master [$inst getMaster]
        set network_area [expr {$network_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set network_width [expr {$network_area / ($network_density * ($strip_top - $strip_bottom))}]
set network_west  [expr {max($k, $network_east - $network_width)}]

set regions [dict create \
    hub_block [list [list $margin_x $margin_y [expr {$slice2_x - $block_gap}] \
                          [expr {$margin_y + $slice_height}]]] \
    network   [list [list $network_west $strip_bottom $network_east $strip_top]]]
dict for {name boxes} $regions {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                                  [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    }
    odb::dbGroup_create $region $name
}
dict for {inst region} $labels {
    [$block findGroup $region] addInst $inst
}
foreach region [dict keys $regions] {
    puts "region $region: [llength [[$block findGroup $region] getInsts]] cells"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The bits of each port in order, bit 0 first
proc port_bits {port} {
    global block
    if {[$block findBTerm $port] ne "NULL"} {
        return [list $port]
    }
    set bits {}
    for {set bit 0} {[$block findBTerm "$port\[$bit\]"] ne "NULL"} {incr bit} {
        lappend bits "$port\[$bit\]"
    }
    if {![llength $bits]} {
        error "no port $port"
    }
    return $bits
}

# Pins in a row from a start point along a direction, alternating between
# two layers. Each pin reaches pin_depth into the die from its edge, since
# the placer moves pins only to the outer edges of the die's bounding box.
proc place_row {ports x y dx dy pitch layers} {
    global pin_depth
    set inward_x [expr {$dy == 0 ? 0 : ($x > 0 ? -1 : 1)}]
    set inward_y [expr {$dx == 0 ? 0 : ($y > 0 ? -1 : 1)}]
    set size [expr {$dx == 0 ? [list $pin_depth 0.2] : [list 0.2 $pin_depth]}]
    set track [expr {$dx == 0 ? 0.42 : 0.48}]
    set first_x [on_grid $x $track]
    set first_y [on_grid $y $track]
    set index 0
    foreach port $ports {
        foreach bit [port_bits $port] {
            set step [expr {round($index * $pitch / $track) * $track}]
            set along_x [expr {$first_x + $step * $dx}]
            set along_y [expr {$first_y + $step * $dy}]
            place_pin -pin_name $bit -layer [lindex $layers [expr {$index % 2}]] -pin_size $size \
                -location [list [expr {$dx == 0 ? $x + $inward_x * $pin_depth / 2.0 : $along_x}] \
                                [expr {$dy == 0 ? $y + $inward_y * $pin_depth / 2.0 : $along_y}]]
            incr index
        }
    }
    return [expr {$index * $pitch}]
}

proc row_length {ports pitch} {
    set count 0
    foreach port $ports {
        incr count [llength [port_bits $port]]
    }
    expr {$count * $pitch}
}

# West edge: each pipe in its quarter of the edge below slice 0, pipe 0 at
# the north
set west_top    [expr {$north_y - $pin_corner_space}]
set west_bottom $pin_corner_space
set quarter     [expr {($west_top - $west_bottom) / 4.0}]
for {set pipe 0} {$pipe < 4} {incr pipe} {
    set ports [lmap port $pipe_ports {format $port $pipe}]
    set length [row_length $ports $pin_pitch]
    set start [expr {$west_top - $pipe * $quarter - ($quarter - $length) / 2.0}]
    place_row $ports 0 $start 0 -1 $pin_pitch $horizontal_pin_layers
}

# Notch edges: read data up the west edge and read address along the south
# edge, both from the inner corner. The gcells at the corner lie partly in
# the notch, so the rows start a little way from it.
place_row $notch_west_ports  [expr {2 * $k}] [expr {$k + $notch_corner_space}] 0 1 \
    $pin_pitch $horizontal_pin_layers
place_row $notch_south_ports [expr {2 * $k + $ar_corner_space}] $k 1 0 \
    $ar_pin_pitch $vertical_pin_layers

# South edge: spread along the hub block, clocks at the east end
set south_start $pin_corner_space
set south_end   [expr {$slice2_x - $block_gap - $pin_corner_space}]
set south_pitch [expr {($south_end - $south_start) / [row_length $south_ports 1.0]}]
place_row $south_ports $south_start 0 1 0 $south_pitch $vertical_pin_layers

# The notch obstruction is moved one spacing in from both notch edges, one
# TopMetal spacing on the TopMetal layers. Sign-off reads the notch itself
# as an obstruction, so pins and vias at its edges need that clearance.
set notch_x [expr {round(2 * $k * $dbu)}]
set notch_y [expr {round($k * $dbu)}]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] != $notch_x || [$box yMin] != $notch_y} continue
    set layer [$box getTechLayer]
    set gap [expr {[string match TopMetal* [$layer getName]] ? $notch_supply_gap : $notch_pin_gap}]
    set notch_gap [expr {round($gap * $dbu)}]
    set x1 [$box xMax]
    set y1 [$box yMax]
    odb::dbObstruction_destroy $obstruction
    odb::dbObstruction_create $block $layer [expr {$notch_x + $notch_gap}] [expr {$notch_y + $notch_gap}] $x1 $y1
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set slice0_x [lindex [dict get $placed u_slice0] 0]
set slice1_x [lindex [dict get $placed u_slice1] 0]
set record [open $reports/floorplan.txt w]
puts $record [format "k                     %8.2f um" $k]
puts $record [format "k, slices across      %8.2f um" $k_width]
puts $record [format "k, slice and strip    %8.2f um" $k_height]
puts $record [format "die box               %8.2f x %8.2f um" [expr {3 * $k}] [expr {2 * $k}]]
puts $record [format "die box area          %8.3f mm2" [expr {6 * $k * $k / 1e6}]]
puts $record [format "L area                %8.3f mm2 (target 7.000)" [expr {5 * $k * $k / 1e6}]]
puts $record [format "slice                 %8.2f x %8.2f um" $slice_width $slice_height]
puts $record [format "strip, long leg       %8.2f um (needs %.2f at cut W)" \
                  [expr {$north_y - $margin_y - $slice_height}] [strip_height $cut_w_wires]]
puts $record [format "strip, under notch    %8.2f um (needs %.2f at cut N)" \
                  [expr {$k - 2 * $margin_y - $slice_height}] [strip_height $cut_n_wires]]
puts $record [format "channel, slices 0-1   %8.2f um" [expr {$slice1_x - ($slice0_x + $slice_width)}]]
puts $record [format "channel, slices 2-3   %8.2f um" [expr {$slice3_x - ($slice2_x + $slice_width)}]]
puts $record [format "network region        %8.2f to %8.2f um (%.3f mm2 of cells)" \
                  $network_west $network_east [expr {$network_area / 1e6}]]
puts $record [format "hub block             %8.2f x %8.2f um" \
                  [expr {$slice2_x - $block_gap - $margin_x}] $slice_height]
close $record
puts [exec cat $reports/floorplan.txt]

save_stage
