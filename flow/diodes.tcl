# ============================================================================
# diodes.tcl : antenna diodes at gates that hardened blocks drive
# ============================================================================

source flow/open.tcl
open_previous

set block  [ord::get_db_block]
set diode  [[ord::get_db] findMaster $antenna_diode]

# The nets that get diodes are kept from later repairs, so every net is
# repaired here with room for what routing adds.
set_dont_use $dont_use
estimate_parasitics -placement
repair_design -slew_margin $block_net_slew_margin -cap_margin $block_net_cap_margin

# A block's abstract shows no diffusion on its outputs, and its driver may
# join the net only on a high metal, so each gate on such a net gets a diode
# beside it. The nets then keep the buffers they have, because a buffer added
# later would be a gate without one.
set added 0
set nets 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {![$pin isOutputSignal] || $net eq "NULL"} continue
        set gates {}
        foreach load [$net getITerms] {
            set cell [$load getInst]
            if {[$load isInputSignal] && ![[$cell getMaster] isBlock]
                && [[$cell getMaster] getType] ne "CORE_ANTENNACELL"} {
                lappend gates $cell
            }
        }
        foreach gate $gates {
            set instance [odb::dbInst_create $block $diode "block_diode_$added"]
            $instance setLocation {*}[$gate getLocation]
            $instance setPlacementStatus PLACED
            [$instance findITerm A] connect $net
            incr added
        }
        if {[llength $gates]} {
            $net setDoNotTouch 1
            incr nets
        }
    }
}
puts "antenna diodes at gates driven by blocks: $added on $nets nets"

global_connect
detailed_placement
check_placement

estimate_parasitics -placement
report_stage_timing

save_stage
