# ============================================================================
# scan_swap.tcl : every flip-flop becomes its scan twin
# ============================================================================

source flow/open.tcl
open_previous

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

# Each flip-flop is rebuilt under its own name as its twin, with the same
# connections and placement group. The shift enable goes to every twin. Until the chains are
# stitched, each scan input reads its own flip-flop's Q, which adds no wire.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $name]} continue
    set twin [$db findMaster [dict get $scan_twins $name]]

    set inst_name   [$inst getName]
    set group       [$inst getGroup]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $twin $inst_name]
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    set q_net [[$scan_inst findITerm Q] getNet]
    if {$q_net eq "NULL"} {
        set q_net [odb::dbNet_create $block "${inst_name}_scan_q"]
        [$scan_inst findITerm Q] connect $q_net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    [$scan_inst findITerm SCD] connect $q_net
    incr swapped
}

puts "scan swap: $swapped flip-flops"
set record [open $reports/scan_swap.txt w]
puts $record "flip-flops swapped $swapped"
close $record

save_stage
