# ============================================================================
# cts.tcl : clock tree, then setup and hold against it
# ============================================================================

source flow/open.tcl
open_previous

set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

set tree_args [list -buf_list $tree_buffers -root_buf $tree_root_buffer \
                   -sink_clustering_size $tree_cluster_size]
stage_hook cts
clock_tree_synthesis {*}$tree_args

# ----------------------------------------------------------------------------
# Balance between clocks
# ----------------------------------------------------------------------------

# A clock that the level lists after another is delayed at its root by a
# chain of buffers until its registers are clocked, on average, as late as
# the other clock's own registers, so that paths between the two see little
# skew. Block clock pins are left out of the mean.
proc mean_register_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock == 1"] {
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    expr {$total / $count}
}

if {[info exists clock_balance]} {
    foreach {clock reference} $clock_balance {
        set ::clock_tree_built 1
        read_constraints
        estimate_parasitics -placement
        set target [mean_register_arrival $reference]
        set root_pin [get_ports $clock]
        set added 0
        while {[mean_register_arrival $clock] < $target - $clock_balance_step / 2 && $added < 40} {
            set net [get_full_name [get_nets -of_objects $root_pin]]
            insert_buffer -buffer_cell $clock_balance_cell -net $net \
                -buffer_name ${clock}_delay -net_name ${clock}_delay
            estimate_parasitics -placement
            incr added
        }
        puts [format "clock balance: %s at %.3f ns against %s at %.3f ns, %d buffers at its root" \
                  $clock [mean_register_arrival $clock] $reference $target $added]
    }
    detailed_placement
}

# ----------------------------------------------------------------------------
# Timing against the tree
# ----------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival once the tree
# stands, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# SRAM outputs reach their capture registers with nothing between. The
# repair otherwise buffered 397 of them in the slice while it sized all
# cells together, which cost their paths 0.14 ns of setup.
set sram_outputs {}
foreach sram [sram_instances [ord::get_db_block]] {
    foreach pin [$sram getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend sram_outputs [$pin getNet]
            [$pin getNet] setDoNotTouch 1
        }
    }
}
repair_timing -setup -setup_margin $tree_setup_margin
repair_timing -hold -hold_margin $hold_margin
foreach net $sram_outputs {
    $net setDoNotTouch 0
}
detailed_placement
check_placement

estimate_parasitics -placement
report_stage_timing
report_clock_tree
report_design_area > $reports/$stage.area.rpt

save_stage
