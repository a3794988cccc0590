# ============================================================================
# floorplan_tc_slice.tcl : slice core, SRAM stack and hub pins
# ============================================================================

source flow/open.tcl
open_netlist

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} { expr {double($value) / $::dbu} }
proc by_name {a b} { string compare [$a getName] [$b getName] }

# The group of a hub pin, by the port's name
proc pin_group {name} {
    set port [regsub {\[\d+\]$} $name ""]
    dict for {group patterns} $::pin_groups {
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                return $group
            }
        }
    }
}

# ----------------------------------------------------------------------------
# SRAMs by role
# ----------------------------------------------------------------------------

set data_srams   {}
set tag_srams    {}
set window_srams {}
foreach inst [lsort -command by_name [$block getInsts]] {
    set master [[$inst getMaster] getName]
    if {$master eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
        lappend data_srams $inst
    } elseif {$master eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
        if {[string match $tag_pattern [$inst getName]]} {
            lappend tag_srams $inst
        } elseif {[string match $window_pattern [$inst getName]]} {
            lappend window_srams $inst
        }
    }
}
if {[llength $data_srams] != 4 || [llength $tag_srams] != 1 || [llength $window_srams] != 2} {
    error "expected 4 data, 1 tag and 2 window SRAMs, found [llength $data_srams],\
           [llength $tag_srams] and [llength $window_srams]"
}

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------

# Cell area as it will be after scan, each flip-flop counted as its twin
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[dict exists $scan_twins $name]} {
        set master [$db findMaster [dict get $scan_twins $name]]
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# South to north, SRAMs whose pin edges face one band share its logic: the
# tag SRAM faces the band along the hub edge, where lookups arrive, and the
# two window SRAMs, written and read together, the last band. Data rows 0
# and 2 face the second band and rows 1 and 3 the third, because each such
# pair takes the same half of a fill beat, so one wire of write data serves
# both SRAMs of a band.
set stack [list \
    band                     -     \
    [lindex $tag_srams 0]    R0    \
    [lindex $data_srams 0]   MX    \
    band                     -     \
    [lindex $data_srams 2]   R0    \
    [lindex $data_srams 1]   MX    \
    band                     -     \
    [lindex $data_srams 3]   R0    \
    [lindex $window_srams 0] MX    \
    band                     -     \
    [lindex $window_srams 1] R0]

set sram_width 0.0
set sram_heights 0.0
set bands 0
set previous band
foreach {item orientation} $stack {
    if {$item eq "band"} {
        incr bands
        set previous band
        continue
    }
    set master [$item getMaster]
    set sram_width   [expr {max($sram_width, [microns [$master getWidth]])}]
    set sram_heights [expr {$sram_heights + [microns [$master getHeight]]}]
    if {$previous ne "band"} {
        set sram_heights [expr {$sram_heights + $back_gap}]
    }
    set previous sram
}
set stack_least [expr {$sram_heights + $bands * $band_least}]

# Keep-out of the SRAM column: the SRAMs, the gaps between back-to-back
# pairs and a halo in front of every pin edge, two in each band but the
# first, which faces the tag SRAM alone. The top SRAM's back edge lies on
# the core's north edge. The bands and the wiring channel east of the stack
# count as logic area, as in the utilization that the specification sets.
set pin_edges    [expr {2 * $bands - 1}]
set stack_width  [expr {$sram_width + $sram_channel}]
set keepout_area [expr {$sram_width * ($sram_heights + $pin_edges * $sram_halo)}]
set fixed_area   [expr {$keepout_area + $cell_area * $cell_growth / $utilization}]

# Rows and sites; the margins too are whole rows and sites.
set row_height  [microns [[$db findMaster sg13g2_inv_1] getHeight]]
set site_width  [microns [[$db findMaster sg13g2_fill_1] getWidth]]
set margin_x    [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y    [expr {ceil($core_margin / $row_height) * $row_height}]

# The slice's width and height follow the L. Across the long leg k holds a
# slice, half a channel and the top's margin, and down the box a slice,
# the strip under the notch and the top's two margins. The top's margins
# are the slice's own.
set half_channel [expr {floor($channel / 2.0 / $site_width) * $site_width}]
set width_over_height [expr {$strip_notch + 4 * $margin_y - 3 * $margin_x - $half_channel}]
set core_height [expr {(-$width_over_height
                        + sqrt($width_over_height ** 2 + 4 * $fixed_area)) / 2.0}]
set core_height [expr {max($core_height, $stack_least)}]
set core_width  [expr {max($fixed_area / $core_height, $stack_width + $logic_least)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width  [expr {round($core_width / $site_width) * $site_width}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y \
                     [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

foreach {layer x_pitch y_pitch x_offset y_offset} $tracks {
    make_tracks $layer -x_pitch $x_pitch -y_pitch $y_pitch -x_offset $x_offset -y_offset $y_offset
}

# ----------------------------------------------------------------------------
# SRAM stack
# ----------------------------------------------------------------------------

# The height left over goes to the bands in equal shares.
set band_height [expr {$band_least + ($core_height - $stack_least) / $bands}]

set x $margin_x
set y $margin_y
set previous band
set band_spans {}
foreach {item orientation} $stack {
    if {$item eq "band"} {
        lappend band_spans $y [expr {$y + $band_height}]
        set y [expr {$y + $band_height}]
        set previous band
        continue
    }
    if {$previous ne "band"} {
        set y [expr {$y + $back_gap}]
    }
    set height [microns [[$item getMaster] getHeight]]
    place_macro -macro_name [$item getName] -location [list $x $y] -orientation $orientation
    $item setPlacementStatus FIRM
    set y [expr {$y + $height}]
    set previous sram
}

# No rows in front of a pin edge or in a back-to-back gap. The west edge is
# the core's and the east edge meets the channel, so no halo is cut there.
cut_rows -halo_width_x 0 -halo_width_y $sram_halo

# No wire can cross an SRAM upright, so every band is left at its east end.
# A channel free of cells between the stack and the logic column takes the
# bands' wires down to the hub edge, apart from the column's own wiring.
set channel_x [expr {$margin_x + $sram_width}]
odb::dbBlockage_create $block \
    [expr {round($channel_x * $dbu)}] [expr {round($margin_y * $dbu)}] \
    [expr {round(($channel_x + $sram_channel) * $dbu)}] [expr {round(($margin_y + $core_height) * $dbu)}]

# The bands hold only the registers at the SRAMs' pins. Global placement
# takes an SRAM for open ground: it puts cells that share nets in bands on
# either side of one, or in a band and the logic column beyond the band
# below, and their wires then detour round the stack. Soft blockages keep
# global placement out of every band, and the capture registers are moved
# to their pins after it.
foreach {bottom top} $band_spans {
    create_blockage -soft -region [list $margin_x $bottom $channel_x $top]
}

# ----------------------------------------------------------------------------
# Hub pins
# ----------------------------------------------------------------------------

# Every pin faces the hub strip, on the south edge in orientation N, so that
# each mirrored placement turns them towards the strip. They lie under the
# channel and the logic column, clear of the SRAMs, and further west only if
# they need more room, in three groups from west to east: the port group,
# clock, reset and test, and the network group. Buses keep their bits
# together.
set groups [dict create]
set buses  [dict create]
foreach bterm [lsort -command by_name [$block getBTerms]] {
    set name [$bterm getName]
    dict lappend groups [pin_group $name] $name
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
        dict lappend buses $bus $name
    }
}

# A bus keeps to one layer, so a group needs room for its pins on two
# layers and for its widest bus on one.
set pitch [expr {$pin_tracks * [[[$db getTech] findLayer Metal2] getPitch]}]
set needs [dict create]
dict for {group names} $groups {
    set widest 1
    dict for {bus bits} $buses {
        if {[lindex $bits 0] in $names} { set widest [expr {max($widest, [llength $bits])}] }
    }
    dict set needs $group [expr {max([llength $names] / 2.0, $widest) * [microns $pitch]}]
}
set edge_end   [expr {$die_width - $pin_corner_space}]
set edge_start [expr {min($channel_x + $pin_corner_space,
                          $edge_end - [tcl::mathop::+ {*}[dict values $needs]])}]
set scale      [expr {($edge_end - $edge_start) / [tcl::mathop::+ {*}[dict values $needs]]}]
if {$scale < 1.0} {
    error "the hub pins need [format %.1f [tcl::mathop::+ {*}[dict values $needs]]] um of the south edge,\
           [format %.1f [expr {$edge_end - $edge_start}]] um are free"
}
set start $edge_start
foreach {group patterns} $pin_groups {
    set end [expr {$start + [dict get $needs $group] * $scale}]
    set_io_pin_constraint -pin_names [dict get $groups $group] -region [format "bottom:%.2f-%.2f" $start $end]
    set start $end
}
dict for {bus names} $buses {
    set_io_pin_constraint -group -order -pin_names [lsort -dictionary $names]
}

place_pins {*}$pin_place_args

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set column_width [expr {$core_width - $stack_width}]
set free_area    [expr {$core_width * $core_height - $keepout_area}]
set record [open $reports/floorplan.txt w]
puts $record [format "die                   %8.2f x %8.2f um" $die_width $die_height]
puts $record [format "core                  %8.2f x %8.2f um" $core_width $core_height]
puts $record [format "core area             %8.4f mm2" [expr {$core_width * $core_height / 1e6}]]
puts $record [format "SRAM keep-out         %8.4f mm2" [expr {$keepout_area / 1e6}]]
puts $record [format "SRAM stack, channel   %8.2f x %8.2f um, %.2f um channel" \
                  $stack_width $core_height $sram_channel]
puts $record [format "logic column          %8.2f x %8.2f um" $column_width $core_height]
puts $record [format "logic band            %8.2f um each, %d bands" $band_height $bands]
puts $record [format "cell area, scan       %8.4f mm2" [expr {$cell_area / 1e6}]]
puts $record [format "utilization           %8.1f %% of the core less SRAMs and halos, at synthesis" \
                  [expr {100.0 * $cell_area / $free_area}]]
puts $record [format "utilization, routed   %8.1f %% estimated with the growth of %.4f" \
                  [expr {100.0 * $cell_area * $cell_growth / $free_area}] $cell_growth]
puts $record [format "strip, notch          %8.2f um" $strip_notch]
close $record
puts [exec cat $reports/floorplan.txt]

save_stage
