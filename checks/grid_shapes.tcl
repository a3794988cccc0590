# ============================================================================
# grid_shapes.tcl : supply wires, vias and pins of the grid
# ============================================================================

# Writes every shape of the supply nets, so that the current of each grid
# segment can be set against the metal that carries it.
source flow/settings/platform.tcl

set layout   $::env(GRID_DEF)
set out_file $::env(GRID_SHAPES)
set lefs [list $tech_lef $cell_lef]
foreach master $sram_masters {
    lappend lefs $platform/lef/$master.lef
}
if {[info exists ::env(GRID_LEFS)]} {
    lappend lefs {*}$::env(GRID_LEFS)
}
foreach file [concat $lefs [list $layout]] {
    if {![file readable $file]} {
        puts "GRID ERROR missing file '$file'"
        exit 1
    }
}
foreach lef $lefs {
    read_lef $lef
}
read_def $layout

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    format %.4f [expr {double($value) / $::dbu}]
}

proc box_row {net kind layer box cuts} {
    join [list $net $kind $layer [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $cuts] ,
}

set out [open $out_file w]
puts $out "net,kind,layer,x_min,y_min,x_max,y_max,cuts"
set supplies 0

# ----------------------------------------------------------------------------
# Special wires and their vias
# ----------------------------------------------------------------------------

foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    incr supplies
    set name [$net getName]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                puts $out [box_row $name wire [[$box getTechLayer] getName] $box 0]
                continue
            }

            # A via array counts its cuts, and its metal above and below
            # carries current between its cuts too.
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            lassign [$box getViaXY] x y
            set cuts 0
            set cut_layer ""
            foreach shape [$via getBoxes] {
                set layer [$shape getTechLayer]
                if {[$layer getType] eq "CUT"} {
                    incr cuts
                    set cut_layer [$layer getName]
                    continue
                }
                set metal [odb::Rect]
                $metal init [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
                            [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]
                puts $out [box_row $name via_metal [$layer getName] $metal 0]
            }
            if {$cuts == 0} {
                puts "GRID ERROR via [$via getName] of $name has no cut"
                exit 1
            }
            puts $out [box_row $name via $cut_layer $box $cuts]
        }
    }

    # Supply pins of cells and macros, whose own metal carries the grid's
    # current the last few um
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set transform [$inst getTransform]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                set box [$shape getBox]
                $transform apply $box
                puts $out [box_row $name pin [[$shape getTechLayer] getName] $box 0]
            }
        }
    }
}
close $out

if {$supplies == 0} {
    puts "GRID ERROR no supply net in $layout"
    exit 1
}
puts "GRID DONE $supplies supply nets written to $out_file"
