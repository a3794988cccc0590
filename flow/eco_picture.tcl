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

# The picture shows the patch alone over the slices: its own cells carry
# eco_ names, and its flip-flops and gates the names of the patched RTL's
# new registers. Every other standard cell and the wires of nets that reach
# no patch cell are taken out of this copy.
set block [ord::get_db_block]
set patterns [lmap pattern $::env(PICTURE_HIGHLIGHT) {string cat ^ $pattern \$}]
proc in_patch {name} {
    set name [string map {\\ ""} $name]
    foreach pattern $::patterns {
        if {[regexp $pattern $name]} {
            return 1
        }
    }
    return 0
}
set kept 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[in_patch [$inst getName]]} {
        incr kept
    } else {
        odb::dbInst_destroy $inst
    }
}
foreach net [$block getNets] {
    set patch 0
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            set patch 1
            break
        }
    }
    if {!$patch && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "picture: $kept cells of the patch"
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
