# ============================================================================
# picture.tcl : layout picture of one stage's DEF
# ============================================================================

source flow/settings/platform.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $platform/lef/$master.lef
}
foreach lef [split [string trim $::env(PICTURE_LEFS)]] {
    if {$lef ne ""} { read_lef $lef }
}
read_def $::env(PICTURE_DEF)

# The supply straps would hide the cells and wires below them, so they are
# left out of the picture.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}

gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
