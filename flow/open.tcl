# ============================================================================
# open.tcl : session set-up common to every stage
# ============================================================================

set level     $::env(LEVEL)
set stage     $::env(STAGE)
set build_dir $::env(BUILD_DIR)
set reports   $build_dir/reports
file mkdir $reports

source flow/settings/platform.tcl
source flow/settings/$level.tcl

# Tool settings of one stage, kept with the tools
proc stage_hook {where} {
    if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
        source $::env(FLOW_HOOKS)
        stage_settings $::stage $where
    }
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# A timing view is written in a session of one corner.
set wanted [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : $layout_corners}]
set corners [concat {*}[lmap {corner cell_lib sram_suffix} $all_corners {
    if {$corner ni $wanted} continue
    list $corner $cell_lib $sram_suffix
}]]

define_corners {*}[lmap {corner cell_lib sram_suffix} $corners {set corner}]
foreach {corner cell_lib sram_suffix} $corners {
    read_liberty -corner $corner $platform/lib/$cell_lib.lib
    foreach master $sram_masters {
        read_liberty -corner $corner $platform/lib/${master}_$sram_suffix.lib
    }
    foreach lib [dict get $block_libs $corner] {
        read_liberty -corner $corner $lib
    }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Behind the clock tree the clocks are propagated, and the port budgets
# count from the registers' mean arrival.
if {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)} {
    set ::clock_tree_built 1
}

proc read_constraints {} {
    global level platform
    read_sdc constraints/$level.sdc
    source $platform/setRC.tcl
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# The synthesized netlist, for the first stage
proc open_netlist {} {
    global tech_lef cell_lef platform sram_masters block_lefs build_dir level
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $sram_masters {
        read_lef $platform/lef/$master.lef
    }
    foreach lef $block_lefs {
        read_lef $lef
    }
    read_verilog $build_dir/synth.v
    link_design $level
    read_constraints
}

# The database of the stage before
proc open_previous {} {
    read_db $::env(PREVIOUS)
    read_constraints
}

proc save_stage {} {
    global build_dir stage
    write_db  $build_dir/$stage.odb
    write_def $build_dir/$stage.def
}

proc report_stage_timing {} {
    global reports stage
    set file $reports/$stage.timing.rpt
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap fanout input_pins} -digits 3 > $file
    report_checks -path_delay min -group_path_count 5 -digits 3 >> $file
    set wns [worst_slack -max]
    set tns [total_negative_slack -max]
    set whs [worst_slack -min]
    set ths [total_negative_slack -min]
    puts "timing $stage: worst setup slack [format %.3f $wns] ns, total negative [format %.3f $tns] ns,\
          worst hold slack [format %.3f $whs] ns, total negative [format %.3f $ths] ns"
    set summary [open $reports/$stage.summary w]
    puts $summary "wns $wns"
    puts $summary "tns $tns"
    puts $summary "whs $whs"
    puts $summary "ths $ths"
    close $summary
}

# Violations that the router left, for the checks
proc set_router_violations {count} {
    global reports stage
    set record [open $reports/$stage.drc.txt w]
    puts $record "router_violations $count"
    close $record
    puts "router violations after $stage: $count"
}

proc report_router_violations {} {
    set_router_violations [detailed_route_num_drvs]
}

# Insertion delay from the clock port to the register and SRAM clock pins,
# and skew, at each corner
proc report_clock_tree {} {
    global reports stage corners
    set file $reports/$stage.clock.rpt
    close [open $file w]
    foreach {corner cell_lib sram_suffix} $corners {
        report_clock_latency -corner $corner -digits 3 >> $file
    }
    report_clock_skew -digits 3 >> $file
    puts [exec cat $file]
}

# ----------------------------------------------------------------------------
# SRAM queries
# ----------------------------------------------------------------------------

proc sram_instances {block} {
    global sram_masters
    lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] in $sram_masters ? $inst : [continue]}
    }
}

proc is_flip_flop {inst} {
    global scan_twins
    expr {[[$inst getMaster] getName] in $scan_twins}
}

# The cells that an SRAM output reaches through buffers, up to its capture
# register
proc capture_cells {net} {
    set found {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        if {[is_flip_flop $cell]} {
            lappend found $cell
        } elseif {[string match sg13g2_buf_* [[$cell getMaster] getName]]} {
            lappend found $cell
            foreach pin [$cell getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    lappend found {*}[capture_cells [$pin getNet]]
                }
            }
        }
    }
    return $found
}

stage_hook open
