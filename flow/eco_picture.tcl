# ============================================================================
# eco_picture.tcl : the ECO's layout with the patch's cells highlighted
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

foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}

# The patch's own cells carry eco_ names, and its flip-flops and gates the
# names of the patched RTL's new registers.
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
foreach pattern $::env(PICTURE_HIGHLIGHT) {
    select -type Inst -name $pattern -highlight 0
}
gui::clear_selections
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
